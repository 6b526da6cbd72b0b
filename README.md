# Bingen-ACQ

Bingen-ACQ is the L5/E5a assisted acquisition engine of a dual-frequency GNSS
receiver, implemented in IHP SG13G2 at 115 MHz. Two-bit I/Q samples at
20.46 Msps cross into the core clock through an asynchronous FIFO and go to
four identical search slices. Each slice searches one satellite's aided window
of up to 512 code phase and Doppler hypotheses, integrating coherently over
each data symbol, with the pilot's and data's secondary codes stripped, and
noncoherently over a number of symbols. A sorter emits the two strongest
hypotheses of every window on a 64-bit valid/ready result stream. Software
loads the primary codes and the assistance table over APB.

The block has two levels: the slice `acq_slice`, a hardened partition with
four SRAMs placed four times, and the top `acq_top`, which holds the shared
logic, the assistance table and the four slices (17 SRAMs in all).

<img src="doc/images/acq_top_layout.png" width="480" alt="Routed acq_top: four slices around the spine">

## Targets and results

The results below come from `make signoff` run from a clean checkout of
commit `f9de3db` (correlator width 48), whose layout is byte for byte that of
`d49e197` ([runs/signoff-clean-checkout.rst](runs/signoff-clean-checkout.rst)).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns | slice +0.831 ns, top +1.406 ns, flat +0.807 ns | sign-off, flat timing |
| Hold at slow and fast | 0 ns | slice +0.095 ns, top +0.099 ns, flat +0.077 ns | sign-off, flat timing |
| Port budgets: samples, APB, results | 22, 11, 4.3 ns | met in func and mbist | top sign-off (sdc, slack) |
| Core clock insertion, flat, at slow | 5.1 ns | 2.38 ns | flat timing |
| Core clock skew, flat | 0.6 ns | 0.18 ns slow, 0.16 ns fast | flat timing |
| Static drop at peak power (2% at 1.25 x) | 1.0% top, 0.6% slice | top 0.89% VDD, 0.90% VSS; slice 0.09% | sign-off ir, memory estimates added |
| Supply electromigration at peak power (70% at 1.25 x) | 56% of the DC limit | worst 35.1% (top TopMetal2 at a tap) | own check on sign-off currents |
| Hypotheses in real time per sample of width | 21.6 | 21.75 (1,044 at W = 48) | testbench workload |
| Hypotheses in real time at the narrowest width | 1,037 | 1,044 at W = 48; 1,152 at W = 53, 1,392 at W = 64 | testbench workload, `make widths` |
| Slice cells (planned) | 16,000 | 18,819 synthesized at W = 48, the nearest accepted width (21,446 at 64); scan swaps flops one for one | sign-off size, `make width-study` |
| Top cells (planned) | 12,000 | 10,841 synthesized | sign-off size |
| Starting utilization, slice / top | 52% / 50% | 54% / 23% (top missed) | own floorplan check |
| Aspect, channels | 1.2 to 1.5, 40 um | 1.41, 29.8 um | own floorplan check |
| DRC, LVS | clean | clean at both levels | sign-off |
| Scan chains | 4 a slice, 4 at the top | 20 chains shift clean | own scan shift simulation |

## Status

The design is not signed off. Both levels pass every check of the sign-off
command, and every own check passes except the top's starting utilization.

The top's floorplan check fails on utilization, 0.23 against the 0.50 start,
which four floorplan attempts missed because the spine's width is set by the
roughly 700 nets that cross it, not by its cells. That item stands in
[signoff/pending](signoff/pending).

`make signoff` from a clean checkout of `f9de3db` rebuilt both levels to
GDS and gave SIGNOFF PASS for `acq_slice` and `acq_top`, its figure record
([runs/signoff.csv](runs/signoff.csv)) included; the record had been renewed
by whole runs with `--record` after the width change. The mutant draws caught 27 of 30 and 16 of 20 at
the slice and 26 of 30 and 16 of 20 at the top; the survivors and their
reasons are in [runs/mutant-survivors.rst](runs/mutant-survivors.rst), and
excerpts of the reports in [runs/signoff/](runs/signoff/). A stricter
antenna check of the top's layout, slices included, in which a diode counts
only on the layers that already join it, gives no marker; with the antenna
diodes removed from a copy of an earlier layout it gave 660.

The RTL is frozen at commit `e5b88b8`. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test. The
correlator width was set from 64 to 48 at `d49e197`, because 48 is the
accepted width nearest the planned cell count
([runs/slice-width-choice.rst](runs/slice-width-choice.rst)).

## Known weaknesses

These were found by tests, reviews or reasoning, and are not fixed:

- The top's utilization target is missed (see Status); the spine is sized by
  routing, not by its cells.
- Four of the top's drawn mutants and three of the slice's survive; no check
  within the specification shows them (see
  [runs/mutant-survivors.rst](runs/mutant-survivors.rst)). The top reaches
  its bar of 26 with none to spare. Which further survivors the sign-off
  command sets aside depends on whether its own analysis finishes in time,
  so the count can be higher on a quieter machine.
- The access time of ordinary registers (four or five `clk_apb` cycles) is
  specified and tested at the nominal clocks only; the testbench fails it at
  other clock periods.
- The slice has 18,819 cells against the planned 16,000, at the narrowest
  accepted correlator width of 48. The logic that does not scale with the
  width (grids, sequencer, replica, BIST, window interface) keeps every
  accepted width over the plan.
- Of the reference model's six cases, only the smoke case is at the built
  width and is compared with the design; the other five are at the planned
  width of 64 and check the model alone. The cases' noise uses the C
  library's logarithm, sine and cosine, so two builds could differ for a
  sample that lies within rounding of a quantizer threshold.
- The scheduler floors the code drift at a window's start and the slice's
  drift fraction starts at zero, so the replica can trail the code by up to
  one sample; with negative drift the peak comes one column late. The drift
  runs stayed within 1 dB of the drift-free case.
- In its general windows the testbench skips the check of the peak's
  position (not the comparison with the model, which runs in every window)
  when the satellite's column counts symbols one ahead of column 0 at the
  window's start. The one-symbol windows of the symbols run place satellites
  on both sides of the window's start and check their positions and powers.
- The zero-mean check of the coherent sums runs on the reference model's
  sums, because the testbench may not reach inside the design; the design is
  held to the model through the peaks of every window.
- That the core never takes an APB request from before its own reset rests
  on timing: the APB side withdraws the request within four `clk_apb` cycles
  of seeing the core down, inside the core reset's 150 ns minimum and its
  release. No simulation shows the margin.
- Mutants that no legal port stimulus can show are listed with their reasons
  in [runs/mutant-survivors.rst](runs/mutant-survivors.rst).
- The memory wrappers' access-rule assertions can fire on random register
  values before reset in one random-initialization mode of the RTL
  simulator; sign-off's random starts pass.
- The equivalence proof in CI runs with its clock and reset control rule off
  (no flop in the kit sets, so registers that reset to one are stored
  inverted); glitches on clocks and resets are not checked by it.
- The slice's TopMetal1 supply pins reach 0.22 um past its outline in its
  abstract; the top's DRC passes with the slices placed.
- Scan capture and test patterns are not simulated; only shift is.
- Sign-off's DRC did not check metal density.

## Building and testing

Required tools: the `signoff` sign-off command, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenSTA,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command (CI): testbench, coverage and mutants through sign-off, the testbench's runs at widths 53 and 64, the slice's flow through global placement with the equivalence proof of its netlist, the early constraint check of both levels, the floorplan and scan rules, the four-state reset check, the reset-domain check and the reference model's cases |
| `make model` | The reference model on every case of `tests/cases/`, compared with the committed expectations (`make model-expected` rewrites them) |
| `make width-study` | The slice synthesized at correlator widths 48 to 64, with its cell counts |
| `make slice`, `make top` | Each level from RTL to GDS, the ECO round included |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | Every level from a clean checkout, then sign-off of each level and the project's own checks (53 minutes on 8 cores at `f9de3db`) |

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the repository. `make test` took 16 minutes on 8 cores from an empty build folder (CI run
from a fresh clone of commit `f9de3db`); `make slice top` takes about a minute and a half.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power grid and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, table entries, results and resets.
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supply taps and software sequence.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [model/](model/) and [tests/cases/](tests/cases/README.rst): the reference model, its case files and their expected results.
- [runs/](runs/): the run table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what is not met yet, with its figure.
