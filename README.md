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

## Release 1.3

Release 1.3 is built from RTL. It takes the drift fix of release 1.2 into
the RTL, model and testbench, and adds a read-only `REVISION` register at
`0x06C` (reads `0x0000_1300`; its four metal-revision bits come from kept
tie-cell pairs, interface specification 4.6), 30 groups of 14 spare cells in
the slice and 32 at the top (specification 5.4), decap cells in the free rows
of both levels (specification 7.1), and hand-off constraints per mode and
corner. The outline, the floorplan, every signal pin and the taps are those
of releases 1.1 and 1.2. The RTL is frozen again at commit `b944466`.

Its figures below come from whole sign-off runs with `--record` of the
layouts of commit `cef32a8` (runs of 24 December 2026: `acq_slice` SIGNOFF
PASS, 29 passed; `acq_top` SIGNOFF PASS, 30 passed) and the project's own
checks on the same layouts, all passing. Release 1.3 is commit `51cea0b`
(tag `release-1.3`): `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of it gave SIGNOFF PASS under the release bars at both levels
(29 and 30 checks passed, record included) with every own check passing,
in 51 min 52 s, `make handoff` built the views, and CI passed from a fresh
clone with an empty HOME in 19 min 49 s
([runs/release-1.3.rst](runs/release-1.3.rst)).

The table below compares release 1.3 with release 1.2.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| Setup slack, slow, slice / top | +0.810 / +0.714 ns | +0.733 / +1.055 ns | sign-off slack |
| Hold slack, slice / top | +0.089 / +0.092 ns | +0.094 / +0.101 ns | sign-off slack |
| Flat setup / hold, slow to fast | +0.484 / +0.076 ns | +0.707 / +0.087 ns | own flat timing |
| Static drop VDD / VSS, top | 0.689% / 0.730% | 0.738% / 0.721% | sign-off ir |
| Static drop VDD / VSS, slice | 0.110% / 0.091% | 0.087% / 0.079% | sign-off ir |
| Supply electromigration, worst use | 22.0% | 22.1% (top TopMetal2 at a tap) | own check |
| Power at the workload, slice / top | 49.67 / 219.83 mW | 49.99 / 221.12 mW | sign-off power |
| Cells synthesized, slice / top | 18,862 / 10,878 | 18,862 / 10,903 | sign-off size |
| Spare cells, slice / top | none | 420 (1.8%) / 448 (3.1%), 90% of the registers of each listed module within 120 um of a group | flow, `make spare-reach` |
| Decap capacitance, slice / top | none | 767 / 422 pF, 32% / 25% of the need derived from one cycle's charge (an estimate) | `scripts/decap_capacitance.sh` |
| Row utilization, logic / with spares / with decaps, slice | 57.8% (logic only) | 58.1% / 58.8% / 96.6% | `make layout-utilization` |
| Row utilization, logic / with spares / with decaps, top | 55.4% (logic only) | 55.1% / 56.4% / 91.2% | `make layout-utilization` |
| Top global routing, gcell edges over capacity | 25 | 25 | flow |
| Peak column error | 0 over seven windows | 0 over ten windows, three of them directed cases that release 1.1 gets one column late | testbench drift run, goal |
| Read of `0x06C` | `apb_pslverr` | `0x0000_1300`, metal revision 0 | testbench apb and resets runs |
| Hand-off APB port slacks against sign-off's | up to 0.14 ns (slow) and 0.46 ns (fast) apart | within 0.5 ps at slow and fast | `make handoff-apb-check` |
| Mutants caught, slice / top | 27 of 30, 26 of 30 | 27 of 30, 26 of 30 | sign-off mutants |
| DRC, LVS, outline, pins | clean; 1.319 / 6.099 mm2 | clean; same outline and pins | sign-off, `make kept-pins` |

## Earlier releases

Release 1.2 is commit `0cb0ffe` (tag `release-1.2`): release 1.1 with the
drift fix made as an ECO on its routed levels
([runs/drift-eco.rst](runs/drift-eco.rst), [runs/release-1.2.rst](runs/release-1.2.rst)).
Release 1.1 (tag `release-1.1`, commit `2688ff3`) moved `clk_apb` to the
southwest corner ([runs/release-1.1.rst](runs/release-1.1.rst)); release
1.0 (tag `release-1.0`, commit `36e2566`) redesigned the floorplan
([runs/release-1.0.rst](runs/release-1.0.rst)). Each builds from its tag,
for example `git checkout release-1.2 && make signoff`, and its README gives
its figures.

The targets and the figures of release 1.3 are listed below.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns | slice +0.733 ns, top +1.055 ns, flat +0.707 ns | sign-off, flat timing |
| Hold at slow and fast | 0 ns | slice +0.094 ns, top +0.101 ns, flat +0.087 ns | sign-off, flat timing |
| Port budgets: samples, APB, results | 22, 11, 4.3 ns | met in every mode and corner; APB also at the `clk_apb` pin (input hold +0.292 ns, output setup +11.314 ns) | top sign-off (sdc, slack), flat timing |
| Core clock insertion from the pin, flat, slow | 5.1 ns | 2.200 to 2.497 ns | flat timing |
| APB clock insertion from the southwest pin | none | 1.149 to 1.157 ns slow, 0.561 to 0.566 ns fast | flat timing |
| Core clock skew, flat, registers and macros | 0.6 ns | 0.297 ns slow, 0.227 ns fast | flat timing |
| Static drop at peak power (2% at 1.25 x) | 1.0% top, 0.6% slice | top 0.74% VDD, 0.72% VSS; slice 0.09% VDD, 0.08% VSS | sign-off ir, memory estimates added |
| Supply electromigration at peak power (70% at 1.25 x) | 56% of the DC limit | worst 22.1% (top TopMetal2 at a tap) | own check on sign-off currents |
| Peak column against the satellite's true column, positive, negative and zero drift | 0 columns | 0 over ten windows (1 on release 1.1) | testbench drift run, goal |
| Hypotheses in real time per sample of width | 21.6 | 21.75 (1,044 at W = 48) | testbench workload |
| Hypotheses in real time at the built width | 1,037 | 1,044 at W = 48; 1,152 at W = 53, 1,392 at W = 64 | testbench workload, `make widths` |
| Die area, slice / top | 1.34 / 6.15 mm2 | 1.319 / 6.099 mm2 | sign-off goals |
| Starting utilization, slice / top | 52% / 50% | 54.2% / 52.3% after global placement, outline kept from release 1.0 | own floorplan check |
| Aspect, channels | 1.2 to 1.5, 40 um | 1.32; 30 um south, 10 um between the slice pairs | own floorplan check |
| Slice cells (planned) | 16,000 | 18,862 synthesized at W = 48, the nearest accepted width (21,446 at 64) | sign-off size, `make width-study` |
| Top cells (planned) | 12,000 | 10,903 synthesized | sign-off size |
| Clock pins at the southwest corner, APB and results on the north edge's west half | requirements | `clk_core`, `clk_smp`, `clk_apb` at the southwest corner; `rst_apb_n` with the APB bus | own floorplan check |
| DRC, LVS | clean | clean at both levels | sign-off |
| Scan chains | 4 a slice, 4 at the top | 20 chains shift clean (903 and 904 flops a slice chain) | own scan shift simulation |
| Memory BIST | March C- on all 17 SRAMs | 5,137 cycles; a stuck bit in any memory raises `mbist_fail` | testbench, `make mbist-unit` |

## Status

Release 1.3 (commit `51cea0b`, tag `release-1.3`) is signed off: SIGNOFF
PASS at both levels with `--release` from a clean checkout, with every own
check passing. Release 1.2 stays signed off from its tag
([runs/release-1.2.rst](runs/release-1.2.rst)).

The review of release 1.3's changes (design review, section 9) gave eleven
findings; each has a fix and a covering test or run there, and the tests
that were not run are named in its table and below. The access time of
ordinary registers is specified as a bound in `clk_apb` cycles from both
clock periods, and the testbench checks it at APB periods of 25 ns and
20 ns.

The RTL was frozen at commit `e5b88b8` and was part of the sign-off lock
through release 1.2. Release 1.3 reopened it for two changes only, the drift
fix taken from release 1.2's patches and the `REVISION` register with its
metal-revision tie pairs, and the RTL is frozen again at commit `b944466`
(declared in the commit that adds this line). The correlator width was set
from 64 to 48 at `d49e197`, because 48 is the accepted width nearest the
planned cell count ([runs/slice-width-choice.rst](runs/slice-width-choice.rst)).

## Known weaknesses

These were found by tests, reviews or reasoning, and are not fixed:

- Global routing of the top leaves 25 gcell edges over capacity by one or
  two tracks, at the ends of the slices' pin regions and beside the
  assistance table; detailed routing completes them with no violation. The
  margin there is thin: with the pins placed again from release 1.3's
  placement the figure was 129 to 262
  ([runs/top-congestion-fold.rst](runs/top-congestion-fold.rst)), so the
  pins are kept from release 1.2.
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
- Sign-off times with the OpenROAD platform's copy of the cell Liberty
  (revision 0.1.3), while the flow and the flat timing script read the kit's
  own (0.1.4); with the same constraints and parasitics the APB slacks differ
  by 10 to 24 ps ([runs/handoff-apb-budgets.rst](runs/handoff-apb-budgets.rst)).
- The spare cells are not tested until a metal-only change uses them, and
  the spare flops are on no scan chain (specification 5.4). A tenth of each
  listed module's registers lie beyond the 120 um budget (up to 923 um in the
  register file), where a one-gate fix needs more slack than 0.8 ns minus
  the wire's delay ([runs/spare-fix-delay.rst](runs/spare-fix-delay.rst)).
  No trial fix through a spare cell was routed, and no vertical tracks are
  reserved in the spine for metal-only wires.
- The trial metal-only edit of a revision bit was routed and proved equal to
  the patched RTL, but the edited layout's whole-die DRC and LVS were not
  run ([runs/trial-revision-edit.rst](runs/trial-revision-edit.rst)). The
  project's equivalence script cannot prove the routed top as it stands (it
  does not black-box the slice, stops on the buffered `scan_out` ports and
  lists one clock); the trial used its own copy.
- The decap cells reach about 32% (slice) and 25% (top) of the decoupling
  derived from the standard cells' charge in one cycle; sign-off does not
  analyse dynamic drop, so the droop is an estimate only (specification
  7.1).
- The identification of releases by `ID`, `REVISION`, `ID` (interface
  specification 4.6) cannot see a core reset that begins and ends between
  the reads, and relies on refusals ending for good at the first answered
  read, which the design does but the interface does not promise
  ([runs/revision-after-reset.rst](runs/revision-after-reset.rst)).
- The bench's runs take 31 to 44 s together against sign-off's 40 s budget,
  depending on the machine's load; over 40 s only slows gatesim and mutants.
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
| `make test` | The test command (CI): testbench, coverage and mutants through sign-off, the testbench's runs at widths 53 and 64, the long model cases, the slice's flow through global placement with the equivalence proof of its netlist, the early constraint check of both levels, the floorplan and scan rules, the four-state reset check, the reset-domain check, the reference model's cases, and the memory BIST unit test |
| `make model` | The reference model on every case of `tests/cases/`, compared with the committed expectations (`make model-expected` rewrites them) |
| `make width-study` | The slice synthesized at correlator widths 48 to 64, with its cell counts |
| `make slice`, `make top` | Each level from RTL to GDS, spare and decap cells and the timing ECO round included |
| `make mbist-unit` | The memory BIST controllers and the whole top against memories with one stuck bit |
| `make long-cases` | The model cases too long for the bench, driven into the design |
| `make signoff` | Both levels from a clean checkout to GDS, then sign-off of each level and the project's own checks (`SIGNOFF_ARGS=--record` or `--release` for those runs) |
| `make handoff` | After `make signoff`: GDS, LEF, Liberty at three corners, netlist, SPEF at three RC corners, SDC per mode and corner, and the drop, tap-current and electromigration report of both levels in `build/handoff/` |
| `make handoff-apb-check` | The top's hand-off constraints at slow and fast on the sign-off run's parasitics: every APB port's setup and hold slack within 10 ps of the top's sign-off run (`HANDOFF_FROM`, `HANDOFF_RUN_acq_top` choose other folders) |

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the repository. `make test` took 18 min 48 s on 4 cores from an empty build
folder (CI run from a fresh clone of commit `967890c` with an empty HOME);
`make signoff` took 52 minutes on 11 cores for release 1.3 (commit
`51cea0b`); `make slice top` takes about five minutes on 8 threads.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power grid and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, table entries, results and resets.
- [doc/integration.rst](doc/integration.rst): the datasheet for chip integration: views, outline, pins, supply, clocks, port timing, test and software sequence.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [model/](model/) and [tests/cases/](tests/cases/README.rst): the reference model, its case files and their expected results.
- [runs/](runs/): the run table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what is not met yet, with its figure.
