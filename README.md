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

<img src="doc/images/acq_top_layout.png" width="480" alt="Routed acq_top: four slices around the spine, their pins at the die's middle">

## Release 1.2

Release 1.2 is commit `0cb0ffe` (tag `release-1.2`): release 1.1 with one functional fix,
made as an ECO on release 1.1's routed levels: the slice's code drift
fraction now starts at the fraction of a sample that the scheduler's advance
to the window's start drops, which the top passes in beat 5 of the window
command, so the peak no longer comes one column late with negative drift
([runs/drift-eco.rst](runs/drift-eco.rst), specification sections 3.6 and
9). The ECO added 76 cells to the slice and 37 to the top, moved, removed
and resized none, and kept every pin, the outline and the clock tree. The
RTL, model, testbench and case changes are patches in [eco/](eco/), which
`make` applies to a copy, so `make` still rebuilds release 1.1 as it was.
The figures below come from the ECO's whole sign-off runs with `--record`
of both changed levels and the project's own checks on them. One
`make signoff` from a clean checkout of that commit then rebuilt release
1.1's levels and the ECO from committed files and gave SIGNOFF PASS on all
four configurations (30 and 31 checks passed on the changed levels, record
included) with every own check passing on both releases, with the same
figures; `make handoff` built release 1.2's views from it, and CI passed
from a fresh clone ([runs/release-1.2.rst](runs/release-1.2.rst), excerpts
in [runs/signoff/](runs/signoff/)). The commits after it add that record.
`signoff run --release` was not run on release 1.2.

Release 1.1 (tag `release-1.1`, commit `2688ff3`) moved `clk_apb` to the
southwest corner ([runs/release-1.1.rst](runs/release-1.1.rst)); release 1.0
(tag `release-1.0`, commit `36e2566`) redesigned the floorplan
([runs/release-1.0.rst](runs/release-1.0.rst)). Both remain buildable from
their tags.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns | slice +0.810 ns, top +0.714 ns, flat +0.484 ns | sign-off, flat timing |
| Hold at slow and fast | 0 ns | slice +0.089 ns, top +0.092 ns, flat +0.076 ns | sign-off, flat timing |
| Port budgets: samples, APB, results | 22, 11, 4.3 ns | met in every mode and corner; APB also at the `clk_apb` pin (input hold +0.427 ns, output setup +10.789 ns) | top sign-off (sdc, slack), flat timing |
| Core clock insertion from the pin, flat, slow | 5.1 ns | 2.115 to 2.407 ns | flat timing |
| APB clock insertion from the southwest pin | none | 1.242 to 1.255 ns slow, 0.615 to 0.622 ns fast | flat timing |
| Core clock skew, flat, registers and macros | 0.6 ns | 0.292 ns slow, 0.178 ns fast | flat timing |
| Static drop at peak power (2% at 1.25 x) | 1.0% top, 0.6% slice | top 0.69% VDD, 0.73% VSS; slice 0.11% VDD, 0.09% VSS | sign-off ir, memory estimates added |
| Supply electromigration at peak power (70% at 1.25 x) | 56% of the DC limit | worst 22.0% (top TopMetal2 at a tap) | own check on sign-off currents |
| Peak column against the satellite's true column, positive, negative and zero drift | 0 columns | 0 over seven windows (1 on release 1.1) | testbench drift run, ECO goal |
| Hypotheses in real time per sample of width | 21.6 | 21.75 (1,044 at W = 48) | testbench workload |
| Hypotheses in real time at the built width | 1,037 | 1,044 at W = 48; 1,152 at W = 53, 1,392 at W = 64 | testbench workload, `make widths` |
| Die area, slice / top | 1.34 / 6.15 mm2 | 1.319 / 6.099 mm2 | sign-off goals |
| Starting utilization, slice / top | 52% / 50% | 54% / 52% after global placement (release 1.1's placement, kept by the ECO) | own floorplan check |
| Aspect, channels | 1.2 to 1.5, 40 um | 1.32; 30 um south, 10 um between the slice pairs | own floorplan check |
| Slice cells (planned) | 16,000 | 18,862 synthesized at W = 48, the nearest accepted width (21,446 at 64) | sign-off size, `make width-study` |
| Top cells (planned) | 12,000 | 10,878 synthesized | sign-off size |
| Clock pins at the southwest corner, APB and results on the north edge's west half | requirements | `clk_core`, `clk_smp`, `clk_apb` at the southwest corner; `rst_apb_n` with the APB bus | own floorplan check |
| DRC, LVS | clean | clean at both levels | sign-off |
| Scan chains | 4 a slice, 4 at the top | 20 chains shift clean (chain 3 of each slice 928 flops) | own scan shift simulation |
| Memory BIST | March C- on all 17 SRAMs | 5,137 cycles; a stuck bit in any memory raises `mbist_fail` | testbench, `make mbist-unit` |

## Status

Closed: all four configurations give SIGNOFF PASS (release 1.1's two levels
and the ECO's two changed levels, whose `[frozen]` checks hold release 1.1's
pins, outline, placement and clock tree), and the project's own checks pass
on both releases' layouts: flat timing at slow, typical and fast, the scan
shift of all 20 chains, the four-state reset simulation, the reset domains,
electromigration, the strict antenna check of the top's layout, and the
floorplan and scan rules. The mutant draws caught 27 of 30 and 17 of 20 at
the slice and 26 of 30 and 16 of 20 at the top, on the patched RTL as on the
frozen one, and no survivor lies in the changed logic
([runs/mutant-survivors.rst](runs/mutant-survivors.rst)). `make handoff`
builds release 1.2's views, which chip integration takes
(doc/integration.rst).

Release 1.2's fix was written into the specification first and reviewed at
its limits before the ECO (section 8 of
[doc/design_review.rst](doc/design_review.rst)); the review's main finding
replaced an 11-bit version of the fix with the whole fraction.

Release 1.1 changes the clock plan: `clk_apb` enters at the southwest corner
and its trunk runs through the south channel and up the spine to the APB
slave, while `rst_apb_n` stays with the APB bus on the north edge. The APB
budgets are timed at the `clk_apb` pin as well as against the registers'
mean arrival, so the APB inputs carry hold delay cells. The change was
reviewed before the layout was accepted (section 7 of
[doc/design_review.rst](doc/design_review.rst)). The supply taps now stand in
the top's sign-off limits, which the grid script reads. The floorplan of
release 1.0, with the slices' pins at the die's middle, is unchanged
([runs/top-pins-at-middle.rst](runs/top-pins-at-middle.rst)).

The access time of ordinary registers is now specified as a bound in
`clk_apb` cycles from both clock periods, and the testbench checks it at
APB periods of 25 ns and 20 ns.

Open: the items under Known weaknesses. None of them is a sign-off miss.

The RTL is frozen at commit `e5b88b8`, and from release 1.0 it is part of the
sign-off lock; release 1.1 changes no RTL, and release 1.2 changes it only
through the ECO's patches in `eco/`. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test. The
correlator width was set from 64 to 48 at `d49e197`, because 48 is the
accepted width nearest the planned cell count
([runs/slice-width-choice.rst](runs/slice-width-choice.rst)).

## Known weaknesses

These were found by tests, reviews or reasoning, and are not fixed:

- Global routing of the top leaves 25 gcell edges over capacity by one track
  each, at the ends of the slices' pin regions and beside the assistance
  table; detailed routing completes them with no violation. The margin there
  is thin.
- Four of the top's drawn mutants and three of the slice's survive; no check
  within the specification shows them (see
  [runs/mutant-survivors.rst](runs/mutant-survivors.rst)). The top reaches
  its bar of 26 with none to spare. The slice's surviving mutant of the
  BIST's fail path is shown by `make mbist-unit`, which sign-off's mutant
  check does not run.
- The memory BIST unit test injects single stuck-at faults into its own
  memory models, not the kit's; transition, coupling and address faults are
  not tested.
- The access time of ordinary registers is specified as a bound in `clk_apb`
  cycles from both clock periods, and tested at APB periods of 25 ns and
  20 ns only; a metastable synchronizer stage near an integer ratio of the
  periods can add a cycle that the bound does not cover.
- The slice has 18,819 cells against the planned 16,000, at the narrowest
  accepted correlator width of 48. The logic that does not scale with the
  width (grids, sequencer, replica, BIST, window interface) keeps every
  accepted width over the plan.
- The weak-signal model case runs in `make long-cases`, outside sign-off's
  bench, because the bench's runs must stay under 40 s together (they take
  about 36 s on a loaded machine). The cases' noise uses the C library's
  logarithm, sine and cosine, so two builds could differ for a sample that
  lies within rounding of a quantizer threshold.
- No testbench case targets a drift of a few units with a window start
  nearly 2^31 samples after the reference, where an 11-bit version of the
  drift fix failed in review; the whole-fraction rule is exact there by
  construction and by the ECO's equivalence proofs.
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
- The memory wrappers' access-rule assertions can fire on random register
  values before reset in one random-initialization mode of the RTL
  simulator; sign-off's random starts pass.
- The equivalence proof in CI runs with its clock and reset control rule off
  (no flop in the kit sets, so registers that reset to one are stored
  inverted); glitches on clocks and resets are not checked by it.
- The hand-off constraints hold the APB budgets' mean clock arrival as a
  number from the flow's own extraction at the slow corner (1.040 ns in
  release 1.2; 0.654 ns, without parasitics, in release 1.1), where sign-off
  measures about 1.25 ns, so in those files the APB input setup and output
  hold are easier by about 0.2 ns (0.6 ns in release 1.1) than sign-off timed
  them. Sign-off reads the constraints with the extracted layout and is not
  affected.
- Scan capture and test patterns are not simulated; only shift is.
- Sign-off's DRC did not check metal density, and the layout has no metal
  fill.
- The top's drop run takes each slice's power as one figure from the slice's
  own run, so the top's drop and tap currents rest on that estimate.

## Building and testing

Required tools: the `signoff` sign-off command, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), together with OpenROAD, OpenSTA,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command (CI): testbench, coverage and mutants through sign-off, the testbench's runs at widths 53 and 64, the long model cases, the slice's flow through global placement with the equivalence proof of its netlist, the early constraint check of both levels, the floorplan and scan rules, the four-state reset check, the reset-domain check, the reference model's cases, the memory BIST unit test, and the ECO's patched model cases and patched testbench through sign-off |
| `make model` | The reference model on every case of `tests/cases/`, compared with the committed expectations (`make model-expected` rewrites them) |
| `make width-study` | The slice synthesized at correlator widths 48 to 64, with its cell counts |
| `make slice`, `make top` | Each level of release 1.1 from RTL to GDS, the timing ECO round included |
| `make eco` | Release 1.2: the patched copy of the sources in `build/eco/src`, the reference synthesis of the patched RTL, and the functional ECO round on each of release 1.1's routed levels, with their views |
| `make mbist-unit` | The memory BIST controllers and the whole top against memories with one stuck bit |
| `make long-cases` | The model cases too long for the bench, driven into the design |
| `make signoff` | Every level of both releases from a clean checkout, then sign-off of each of the four configurations and the project's own checks on both releases |
| `make handoff` | After `make signoff`: GDS, LEF, Liberty at three corners, netlist, SPEF at three RC corners, SDC per mode, and the drop, tap-current and electromigration report of both levels of release 1.2 in `build/handoff/` |

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the repository. `make test` took 27 minutes on 4 cores from an empty build folder (CI run
from a fresh clone of commit `0cb0ffe`); `make signoff` took 78 minutes on 11 cores for both releases; `make slice top` takes about a minute and a half.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power grid and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, table entries, results and resets.
- [doc/integration.rst](doc/integration.rst): the datasheet for chip integration: views, outline, pins, supply, clocks, port timing, test and software sequence.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [model/](model/) and [tests/cases/](tests/cases/README.rst): the reference model, its case files and their expected results.
- [runs/](runs/): the run table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what is not met yet, with its figure.
