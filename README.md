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

## Release 1.4

Release 1.4 is made in metal alone on release 1.3's base layers. It fixes
one fault of release 1.3: a sample of chunk c + 4 that reached a slice in
the cycle of chunk c's last slot overwrote that slot's sample without
setting `overrun`, so a result was silently wrong (interface specification
6.6; design review, section 10, fault G1). The slot sequencer now counts the
chunk as done a cycle later. The slice's ECO takes one spare NAND2 of group
`spare_slot_seq_1` and moves seven pins, and the top's moves metal revision
bit 0 to its tie-high cell, so `REVISION` reads `0x0000_1301`. No cell is
added, removed, moved or resized. The slice's masks Metal1 to Metal4 and
Via1 to Via3 change, the top's Metal1 to Metal3, Via1 and Via2; Metal5,
TopMetal1, TopMetal2 and their vias are as in release 1.3
([runs/eco-1.4.rst](runs/eco-1.4.rst)). Release 1.3's RTL and scripts stay
as they were: `make signoff` rebuilds release 1.3's levels and then the ECO
from the patches and edit scripts in `eco/`
([eco/README.rst](eco/README.rst)).

A clean checkout of commit `229ec94` ran the whole release in one
command, `make signoff SIGNOFF_ARGS=--release` (8 jobs, the Makefile's
default): it rebuilt release 1.3's levels from RTL and the ECO from them,
gave SIGNOFF PASS under the release bars, record included, for
`acq_slice` (29 passed), `acq_top` (30 passed), `acq_slice_eco` (30
passed) and `acq_top_eco` (31 passed, the goal
`bench_overrun_edge_faults` = 0 and the levels check included), and passed
every own check of both releases, in 1 h 57 min 17 s on 25 December 2026.
The bench's twelve runs took 28.4, 32.6, 37.1 and 37.6 s together in the
four configurations, under sign-off's 40 s. `make handoff` then delivered
release 1.4's views in 50 s
([runs/release-1.4.rst](runs/release-1.4.rst), section 5, excerpt in
[runs/signoff/release-run-229ec94.txt](runs/signoff/release-run-229ec94.txt)).
Commit `229ec94` shortens the testbench's runs a second time, running
windows side by side where a run leaves slices idle, with every check
kept ([runs/bench-time.rst](runs/bench-time.rst), section 6); the RTL,
the layouts and the views are those of the commits below. An earlier
clean-checkout run of `133755e` with `JOBS=10` had also passed on all four
configurations, in 1 h 44 min 24 s, with the bench at 37.7 to 46.2 s
([runs/release-1.4.rst](runs/release-1.4.rst), section 4). The release
commit adds these documents to `229ec94`.

The figures were recorded earlier, in a clean checkout of commit `bad522e`,
in which `make signoff SIGNOFF_ARGS=--record` rebuilt release 1.3's levels
and the ECO and gave SIGNOFF PASS for `acq_slice` (28 passed) and `acq_top`
(29 passed). Commit `b6e84df` then moved the overrun edge test into the
top's bench alone (the slice's power check had failed on the test's idle
slice), and in the same checkout `make signoff-eco own-checks
eco-own-checks SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `acq_slice_eco`
(29 passed) and `acq_top_eco` (30 passed, the goal
`bench_overrun_edge_faults` = 0 and the levels check included), runs of
25 December 2026 ([runs/release-1.4.rst](runs/release-1.4.rst), excerpts in
[runs/signoff/](runs/signoff/)).
Every own check passed on both releases in that checkout (`own-checks` on
release 1.3's layouts and `eco-own-checks` on release 1.4's, in 66 min 45 s
with both ECO sign-off runs), among them the GDS mask comparison with
release 1.3, scan shift through all 20 chains, the four-state reset
simulation, flat timing, electromigration and the strict antenna deck.
`signoff run --release` then gave SIGNOFF PASS on `acq_slice_eco`
(30 passed) and `acq_top_eco` (31 passed, record included), `make handoff`
delivered release 1.4's views in 53 s, and CI passed from a fresh clone of
commit `b6e84df` with an empty HOME in 30 min 26 s, on a machine loaded by
a sign-off run and the own checks. Release 1.4 is the commit that adds
this record (tag `release-1.4`, moved from `89cfb3d` to `e657002`, which
recorded the first one-command run, and then to the commit that records the
run of `229ec94`; all three have the same RTL, layouts and views).

The table below compares release 1.4 with release 1.3.

| Figure | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|
| Setup slack, slow, slice / top | +0.733 / +1.055 ns | +0.733 / +1.055 ns | sign-off slack |
| Hold slack, slice / top | +0.094 / +0.101 ns | +0.094 / +0.101 ns | sign-off slack |
| Flat setup / hold, slow to fast | +0.707 / +0.087 ns | +0.707 / +0.087 ns (clock skew 0.297 ns slow, as before) | own flat timing |
| Static drop VDD / VSS, top | 0.738% / 0.721% | 0.738% / 0.721% | sign-off ir |
| Static drop VDD / VSS, slice | 0.087% / 0.079% | 0.087% / 0.079% | sign-off ir |
| Supply electromigration, worst use | 22.1% | 22.1% (top TopMetal2 at a tap) | own check |
| Power at the workload, slice / top | 49.99 / 221.12 mW | 49.99 / 221.12 mW | sign-off power |
| Cells synthesized, slice / top | 18,862 / 10,903 | 19,527 / 10,956 for the patched RTL, the reference of the equivalence proof; the layouts keep release 1.3's cells | sign-off size |
| Cells added, removed, moved, resized | | 0 at both levels | ECO round, sign-off frozen |
| Masks changed against release 1.3 | | slice Metal1 to Metal4, Via1 to Via3; top Metal1 to Metal3, Via1, Via2 | `make eco-mask-diff`, sign-off frozen |
| Nets rerouted, slice / top | | 7 / 3 | ECO round |
| Spare cells free, slice / top | 420 / 448 | 419 / 448 | ECO round |
| Overrun edge: wrong results without `overrun` | 1 of 12 arrival cycles | 0 of 12 | testbench overrun run, goal |
| Read of `0x06C` | `0x0000_1300` | `0x0000_1301`, metal revision 1 | testbench apb and resets runs |
| Mutants caught, slice / top | 27 of 30, 17 of 20 / 26 of 30, 16 of 20 | the same, no survivor in the changed logic | sign-off mutants |
| DRC, LVS of the whole die | clean | clean | sign-off |
| Bench: simulated time of the twelve runs; their wall times summed in sign-off runs | 21.65 ms; 45.6 to 50.5 s (runs of `bad522e`) | 16.57 ms; 28.4 to 37.6 s (runs of `229ec94`, 8 jobs; 23.1 s one after another on an idle machine) | sign-off bench logs, [runs/bench-time.rst](runs/bench-time.rst) |

The other faults found in release 1.3 are not fixed; the interface
specification lists them as errata with workarounds (section 11), and their
tests fail as listed misses (see Known weaknesses).

The targets and the figures of release 1.4 are listed below. Its layouts
keep release 1.3's cells, so the figures that the ECO did not move are
release 1.3's, and the sign-off runs of release 1.4 gave the same.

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

## Earlier releases

### Release 1.3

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

### Releases 1.0 to 1.2

Release 1.2 is commit `0cb0ffe` (tag `release-1.2`): release 1.1 with the
drift fix made as an ECO on its routed levels
([runs/drift-eco.rst](runs/drift-eco.rst), [runs/release-1.2.rst](runs/release-1.2.rst)).
Release 1.1 (tag `release-1.1`, commit `2688ff3`) moved `clk_apb` to the
southwest corner ([runs/release-1.1.rst](runs/release-1.1.rst)); release
1.0 (tag `release-1.0`, commit `36e2566`) redesigned the floorplan
([runs/release-1.0.rst](runs/release-1.0.rst)). Releases 1.0 to 1.3 each
build from their tag, for example `git checkout release-1.3 && make signoff`
in a clean checkout, and each tag's README gives its figures. Release 1.2's
tag builds release 1.1's levels and then its ECO, as release 1.4's build
does with release 1.3's.

## Status

Release 1.4 (tag `release-1.4`) is signed off: one `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of `229ec94` gave SIGNOFF
PASS on all four configurations and passed every own check, the figures
were recorded at `bad522e` and `b6e84df`, and `make handoff` delivers
release 1.4's views. The bench's runs took 28.4 to 37.6 s together in that
run, under sign-off's 40 s; the figure is a wall time and grows with the
machine's load (Known weaknesses). CI passed from a fresh clone of
`229ec94` with an empty HOME in 19 min 5 s on 4 threads, the machine otherwise
idle.

Release 1.3 (commit `51cea0b`, tag `release-1.3`) stays signed off from
its tag, with SIGNOFF PASS under `--release`, and its levels passed again in
release 1.4's clean-checkout run.

Release 1.3 was searched for faults by an APB bench around core resets, a
constrained-random regression and a fresh review; seven faults were found
(design review, section 10), one is fixed in release 1.4 and the others are
errata (interface specification, section 11).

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
- The slice has 18,862 cells against the planned 16,000 (sign-off's size
  check in the release 1.3 record run), at the narrowest accepted
  correlator width of 48. The logic that does not scale with the
  width (grids, sequencer, replica, BIST, window interface) keeps every
  accepted width over the plan.
- The weak-signal model case runs in `make long-cases`, outside sign-off's
  bench, because the bench's runs must stay under 40 s together. The cases' noise uses the C library's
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
  of seeing the core down. `make reset-apb` shows the margin at the nominal
  clocks (every request withdrawn at least 87 ns before the core leaves a
  150 ns reset; requests were taken after a 50 ns reset), in a simulation
  without metastability.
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
- The spare flops are on no scan chain (specification 5.4), and release 1.4
  used none, so using one is still untried. A tenth of each listed module's
  registers lie beyond the 120 um budget (up to 923 um in the register
  file), where a one-gate fix needs more slack than 0.8 ns minus the wire's
  delay ([runs/spare-fix-delay.rst](runs/spare-fix-delay.rst)). No vertical
  tracks are reserved in the spine for metal-only wires.
- Release 1.4's slice ECO changes Metal4 and Via3, where a rerouted net lost
  a Metal4 span, though its new wires lie on Metal2 and Metal3
  ([runs/eco-1.4.rst](runs/eco-1.4.rst)). The wrong slice edit that the
  equivalence script refused ended with no proof (exit 2) rather than a
  counterexample.
- Release 1.4 fixes one of the faults found in release 1.3 (design review,
  section 10). The others stay, with their workarounds in the interface
  specification's errata (section 11), and their tests fail as listed misses
  outside CI: `make review-cases` (six of seven cases fail), `make reset-apb`
  (56 of 25,464 transfers) and `make regress` (15 of 20 seeds and all three
  directed runs, each on the BIST faults). BIST follows the level of
  `mbist_en` (X1): a request that falls before a core reset lets a window
  taken before BIST report a result of the test patterns with no flag.
- The sign-off bench's time is a wall time, the simulator's summed over
  the twelve runs, and sign-off runs them side by side with each other and
  with its other checks. At `229ec94` they took 23.1 s one after another on
  an idle machine and 28.4 to 37.6 s in the release run at 8 jobs, under
  sign-off's 40 s; a bench-only sign-off run at 10 jobs on the idle machine
  gave 35.2 s, and the release run of `133755e` at 10 jobs, with 20.16 ms
  simulated against 16.57 ms now, gave 37.7 to 46.2 s. The margin of the
  ECO configurations, about 6%, holds only while sign-off's jobs leave each
  run a core. Every slice is evaluated at every core clock edge, busy or
  idle, so the time follows the simulated time; the two passes cut it from
  21.65 to 16.57 ms, and the rest lies in windows that the runs check, such
  as the 32-period symbols of the rounding case, which fail at 16
  ([runs/bench-time.rst](runs/bench-time.rst)).
- The decap cells reach about 32% (slice) and 25% (top) of the decoupling
  derived from the standard cells' charge in one cycle; sign-off does not
  analyse dynamic drop, so the droop is an estimate only (specification
  7.1).
- The identification of releases by `ID`, `REVISION`, `ID` (interface
  specification 4.6) cannot see a core reset that begins and ends between
  the reads, and relies on refusals ending for good at the first answered
  read, which the design does but the interface does not promise
  ([runs/revision-after-reset.rst](runs/revision-after-reset.rst)).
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
| `make test` | The test command (CI): testbench, coverage and mutants through sign-off, the testbench's runs at widths 53 and 64, the long model cases, the slice's flow through global placement with the equivalence proof of its netlist, the early constraint check of both levels, the floorplan and scan rules, the four-state reset check, the reset-domain check, the reference model's cases, the memory BIST unit test, and the ECO's patched testbench; the sign-off part runs beside the others, which run one after another |
| `make model` | The reference model on every case of `tests/cases/`, compared with the committed expectations (`make model-expected` rewrites them) |
| `make width-study` | The slice synthesized at correlator widths 48 to 64, with its cell counts |
| `make slice`, `make top` | Each level from RTL to GDS, spare and decap cells and the timing ECO round included |
| `make mbist-unit` | The memory BIST controllers and the whole top against memories with one stuck bit |
| `make long-cases` | The model cases too long for the bench, driven into the design |
| `make eco` | Release 1.4's metal-only ECO of both levels on release 1.3's routed databases, with the reference synthesis of the patched sources and the equivalence proof of each edited level |
| `make eco-bench` | The patched testbench on the patched RTL, through sign-off |
| `make signoff` | Both levels of release 1.3 from a clean checkout to GDS and the ECO, then sign-off of release 1.3's levels (`acq_slice`, `acq_top`) and of release 1.4's (`acq_slice_eco`, `acq_top_eco`), and the project's own checks on both (`SIGNOFF_ARGS=--record` or `--release` for those runs) |
| `make handoff` | After `make signoff`: release 1.4's GDS, LEF, Liberty at three corners, netlist, SPEF at three RC corners, SDC per mode and corner, and the drop, tap-current and electromigration report of both levels in `build/handoff/` |
| `make regress` | The constrained-random regression, 20 listed seeds and three directed BIST runs (about 14 minutes on 4 threads; fails on the BIST faults) |
| `make reset-apb`, `make review-cases` | APB transfers around a minimum core reset, and the review's fault cases (both fail on the faults that release 1.4 does not fix) |
| `make handoff-apb-check` | The top's hand-off constraints at slow and fast on the sign-off run's parasitics: every APB port's setup and hold slack within 10 ps of the top's sign-off run (`HANDOFF_FROM`, `HANDOFF_RUN_acq_top` choose other folders) |

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the repository. `make test` took 19 min 5 s on 4 threads from an empty
build folder (CI run from a fresh clone of commit `229ec94` with an empty
HOME, the machine otherwise idle; 17 min 37 s at `efadaf5` and 28 min 35 s
at `133755e`, before the sign-off part ran beside the others);
`make signoff SIGNOFF_ARGS=--release` for release 1.4 took 1 h 57 min 17 s
from a clean checkout of `229ec94` at 8 jobs (1 h 44 min 24 s at 10 jobs
for `133755e`), release 1.3's two levels, the ECO's two and all own checks; `make slice top` takes about five
minutes on 8 threads.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking, power grid and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, table entries, results and resets.
- [doc/integration.rst](doc/integration.rst): the datasheet for chip integration: views, outline, pins, supply, clocks, port timing, test and software sequence.
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each.
- [model/](model/) and [tests/cases/](tests/cases/README.rst): the reference model, its case files and their expected results.
- [runs/](runs/): the run table and a record of each run that decided something.
- [signoff/pending](signoff/pending): what is not met yet, with its figure.
