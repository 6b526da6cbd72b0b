# Bingen-ACQ

Bingen-ACQ is the L5/E5a assisted acquisition engine of a dual-frequency GNSS
receiver, in IHP SG13G2 at 115 MHz. Two-bit I/Q samples at 20.46 Msps cross
into the core clock through an asynchronous FIFO and go to four identical
search slices. Each slice searches one satellite's aided window of up to 512
code phase and Doppler hypotheses, coherently over each data symbol with the
secondary codes stripped, and noncoherently over several symbols. A sorter
emits each window's two strongest hypotheses on a 64-bit valid/ready result
stream. Software loads the codes and the assistance table over APB.

The slice `acq_slice` is a hardened partition with four SRAMs, placed four
times in the top `acq_top`, which holds the shared logic and the assistance
table (17 SRAMs in all).

<img src="doc/images/acq_top_layout.png" width="480" alt="Routed acq_top: four slices around the spine">

Release 1.5's figures against the targets are listed below. They come from
the clean-checkout sign-off run of commit `a73d0b8` on release 1.5's layout,
with `scan_en` timed in scan shift (run record
[runs/scan-enable-timing.rst](runs/scan-enable-timing.rst)), and the Run
column names the check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns | +0.755 slice, +1.031 top, +0.728 flat ns | sign-off slack, flat timing |
| Hold, slow and fast | 0 ns | +0.099 slice, +0.100 top (scan shift), +0.082 flat ns (fast) | sign-off slack, flat timing |
| Port budgets: samples, APB, results | 22, 11, 4.3 ns | all met; worst flat setup +1.170 ns (`res_ready`), hold +0.088 ns | top sign-off, flat timing |
| Core clock insertion, flat, slow | 5.1 ns | 2.375 ns | flat timing |
| Core clock skew, flat | 0.6 ns | 0.297 ns | flat timing |
| Static drop, top / slice (2% at 1.25 x peak) | 1.0% / 0.6% | 0.849% / 0.121% (VDD) | sign-off ir |
| Supply electromigration (70% at 1.25 x) | 56% of DC limit | 22.0% (TopMetal2) | own check |
| Peak column error | 0 | 0 | testbench drift run |
| Overrun edge faults | 0 | 0 of 12 arrival cycles | testbench overrun run |
| Hypotheses in real time, per sample of width / built | 21.6 / 1,037 | 21.75 / 1,044 | testbench workload |
| Die area, slice / top | 1.34 / 6.15 mm2 | 1.319 / 6.099 mm2 | sign-off goals |
| Starting utilization, slice / top | 52% / 50% | 52% / 50% (placed 54.2% / 52.3%) | own floorplan check |
| Aspect, channels | 1.2 to 1.5, 40 um | 1.32, 10.1 um | own floorplan check |
| Cells, slice / top | 16,000 / 12,000 | 18,879 / 10,908 synthesized (83,866 in all, placed) | sign-off size |
| Clocks southwest, APB and results on the north edge's west half | placed | as placed since release 1.1 | own floorplan check |
| DRC, LVS | clean | clean at both levels | sign-off |
| Scan chains, slice / top | 4 / 4 | 4 / 4, 16,541 flops, shift passes through all 20 | own scan shift simulation |
| Scan enable slack in scan shift (10 ns budget, 40 ns clock) | 0 ns | setup +22.536 / +15.734 ns, hold +0.302 / +0.100 ns, slice / top | sign-off slack |
| Scan capture, final netlists | simulated | 66 patterns, 0 mismatches; 14,802 of 16,541 flops compared at the top | own scan capture simulation |
| Memory BIST, 17 SRAMs | March C- | passes on RTL, synthesized and final netlists | testbench, `make mbist-unit` |

## Status

Release 1.5 is tag `release-1.5` (commit `8fea30a`). After it, the scan
shift constraints of both levels give `scan_en` the scan ports' 10 ns budget
on the shift clocks instead of holding it at 1 (commit `091f91e`), so its
paths to every scan flop are timed for setup and hold at every corner. The
layout did not change. From a clean checkout of commit `a73d0b8` beside the
working checkout, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
`acq_slice` (30 checks passed) and `acq_top` (31, `lock`, `record` and
`levels` included), every own check passed, and both levels' final DEF and
netlists equal those of a build of the tag
([runs/scan-enable-timing.rst](runs/scan-enable-timing.rst), section 5;
excerpts in [runs/signoff/](runs/signoff/)). The hand-off constraints of
scan shift built from that commit carry the budget, while the tag's hold
`scan_en` at 1. The commits after `a73d0b8` change documents, run records
and the bound of one review case (`apb_latency_resets`). The RTL is frozen
at commit `a85017b`, with a correlator width of 48
([runs/slice-width-choice.rst](runs/slice-width-choice.rst)). Release 1.5's
own release run is recorded in [runs/release-1.5.rst](runs/release-1.5.rst),
and the history of releases 1.0 to 1.4 is in
[runs/release-history.rst](runs/release-history.rst). The ECO scripts and
patches of releases 1.2 and 1.4 are kept in [eco/](eco/README.rst) and run at
`0cb0ffe` and `07a9b7c` (tags `release-1.2` and `release-1.4`).

## Changes after release 1.5

The layout is release 1.5's. Release 1.5's figures come from its release run
([runs/release-1.5.rst](runs/release-1.5.rst), section 7).

| Item | Release 1.5 | Now | Run |
|---|---|---|---|
| `scan_en` in scan shift | held at 1, not timed | 10 ns on each shift clock, timed at every corner | sign-off slack |
| Hold slack of the top, all modes | +0.107 ns (functional) | +0.100 ns (a `scan_en` path) | sign-off slack |
| Hand-off constraints of scan shift | `scan_en` at 1 | `scan_en` with its budget | `make handoff` |
| First APB access after an APB reset, as documented (interface 4.1) | seven cycles | eight, nine in the synchronizer's setup window | `apb_latency_resets` |
| Bench wall time, slice / top | 34.6 / 24.9 s | 37.7 / 40.6 s (sign-off's note, not a failure) | sign-off bench |

## Changes against release 1.4

Release 1.5 takes release 1.4's metal fix into the RTL and fixes the errata
of releases 1.3 and 1.4 (design review, section 10). Release 1.4's figures
come from its release run ([runs/release-1.4.rst](runs/release-1.4.rst),
section 5).

| Item | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|
| Base layers | release 1.3's, metal-only ECO | new, from RTL | `make signoff` |
| Fault G1 (overrun edge) | fixed in metal | fixed in the RTL | testbench overrun run |
| Errata X1 to X5 (G2 to G6) | open (interface specification, section 11) | fixed in the RTL | design review, section 10 |
| Failing review cases, APB transfers, regression seeds | 6 of 7, 56 of 25,464, 15 of 20 | 0 of 19, 0 of 25,464, 0 of 40 ([runs/regression-1.5.rst](runs/regression-1.5.rst)) | `make review-cases`, `reset-apb`, `regress` |
| `REVISION` | `0x0000_1301` | `0x0000_1500` | testbench apb run |
| Scan capture simulated | no | yes | own scan capture simulation |
| Top gcell edges over capacity | 25 | 38 ([runs/top-groute-overflow.rst](runs/top-groute-overflow.rst)) | flow |
| Bench: wall time in the release run, slice / top | 28.4 / 32.6 s (37.1 / 37.6 s ECO) | 34.6 / 24.9 s (37.9 / 35.4 s in the first release run) | sign-off bench |
| Setup slack, slice / top | +0.733 / +1.055 ns | +0.755 / +1.031 ns | sign-off slack |
| Hold slack, slice / top | +0.094 / +0.101 ns | +0.099 / +0.107 ns | sign-off slack |
| Flat setup / hold | +0.707 / +0.087 ns | +0.728 / +0.082 ns | own flat timing |
| Drop VDD / VSS, slice; top | 0.087% / 0.079%; 0.738% / 0.721% | 0.121% / 0.076%; 0.849% / 0.721% | sign-off ir |
| Electromigration, worst | 22.1% | 22.0% | own check |
| Power, slice / top | 49.99 / 221.12 mW | 49.58 / 219.51 mW | sign-off power |
| Cells, slice / top | 18,862 / 10,903 (release 1.3's) | 18,879 / 10,908 | sign-off size |

## Building and testing

Required tools: the `signoff` sign-off command, the synthesis, router,
simulator and equivalence tools of [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
The main commands are listed below.

| Command | What it does |
|---|---|
| `make test` | CI: testbench, coverage and mutants through sign-off, beside the other widths, long cases, the slice's flow to placement with its equivalence proof, early, floorplan, scan and reset checks, model, BIST unit, review and reset-apb cases |
| `make signoff` | Both levels from RTL to GDS, sign-off of `acq_slice` and `acq_top`, and the own checks (`SIGNOFF_ARGS=--record` or `--release`) |
| `make handoff` | After `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC and the drop and electromigration report in `build/handoff/` |
| `make slice`, `make top` | One level from RTL to GDS |
| `make model` | The reference model on `tests/cases/` against the committed expectations |
| `make width-study` | The slice synthesized at widths 48 to 64 |
| `make mbist-unit` | Memory BIST against memories with one stuck bit |
| `make long-cases` | The model cases too long for the bench |
| `make regress` | Constrained-random regression, 40 seeds and three directed BIST runs |
| `make reset-apb`, `make review-cases` | APB transfers around a minimum core reset, and the cases of design review, sections 10 and 11 |
| `make scan-sim`, `make scan-capture` | Scan shift through all 20 chains, and one capture from loaded chains compared with the logic, on the final netlists |
| `make handoff-apb-check` | Hand-off APB slacks within 10 ps of the top's sign-off run |

`make signoff SIGNOFF_ARGS=--release` builds both levels from RTL and signs
them off, in 69 min 57 s at 8 jobs (clean checkout of `a73d0b8`; 49 min 53 s
for `75ef3e5`), and `make handoff` then takes 64 s. `make test` took 20 min
30 s in CI on 4 threads (fresh clone of `8dac2e6`, empty HOME) and left
1.7 GB in the clone (18 min 6 s and at most 1.8 GB for `75ef3e5`), and
`make slice top` 1 min 51 s on 8 from an empty build. Older releases are
built from their tags (release history, section 2). `build/` may be a link
to a scratch folder.

Stuck-at fault coverage is not computed by any tool here, and the scan
simulations give no measure of it.

## Known weaknesses

These were found by tests, reviews, runs or reasoning, and apply to release
1.5.

- Global routing of the top leaves 38 gcell edges over capacity (25 in
  releases 1.1 to 1.4), which detailed routing completes with no violation.
  Three attempts did not remove them: the spine's middle has about 725
  usable vertical tracks for 630 to 690 crossing nets
  ([runs/top-groute-overflow.rst](runs/top-groute-overflow.rst)).
- The top's worst VDD drop rose to 0.849% of its 1.0% share (0.738% in
  release 1.3), because the clock tree placed a level-7 buffer beside the
  peak sorter at the spine's west edge
  ([runs/release-1.5.rst](runs/release-1.5.rst), section 3).
- The memories are neither held nor bypassed in test mode. They read and
  write during shift, so their contents are undefined after scan, and the
  flops behind them capture no computed value
  ([runs/scan-capture.rst](runs/scan-capture.rst)). The capture simulation
  has no delays, so capture across clocks is not shown safe.
- An answer that the core gives within a synchronizer's resolution time of
  `rst_core_n` falling can still end its access with `apb_pslverr`
  (interface specification, section 4.1; design review, section 11).
- The bench cannot read a code word back, so a wrong word in its model shows
  only when a later window reads it.
- Three of the slice's drawn mutants and four of the top's survive, and no
  check within the specification shows them
  ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)).
- The memory BIST unit test injects only stuck-at faults, and only into its
  own memory models.
- Register access time is tested at APB periods of 25 and 20 ns only, and a
  metastable stage can add a cycle to its bound.
- The review case `apb_latency_resets` holds the first access after an APB
  reset to eight cycles, but its release phases never give the eight-cycle
  access, so it would also pass with a bound of seven.
- The slice exceeds the planned 16,000 cells at every accepted width
  (18,879 at W = 48 in release 1.5, sign-off size).
- The weak-signal model case runs outside sign-off's bench
  (`make long-cases`). Case noise uses the C library's logarithm, sine and
  cosine, which two builds may round differently.
- The bench's time is wall time, so it grows on a loaded machine. In the
  run of `a73d0b8` the top's runs took 40.6 s, over the 40 s above which
  sign-off notes that its gate-level and mutant runs slow down
  ([runs/bench-time.rst](runs/bench-time.rst)).
- General windows skip the peak position check when the satellite counts
  symbols one ahead of column 0 (the model comparison still runs).
- The coherent sums' zero-mean check runs on the reference model only.
- That the core never takes an APB request from before its reset rests on
  timing alone (design review, section 10).
- Memory wrapper assertions can fire before reset in one random-start mode
  of the simulator.
- The equivalence proof in CI runs with its clock and reset control rule
  off, so glitches on clocks and resets are not checked.
- Sign-off times with the platform's cell Liberty 0.1.3, the flow with the
  kit's 0.1.4 (APB slacks 10 to 24 ps apart,
  [runs/handoff-apb-budgets.rst](runs/handoff-apb-budgets.rst)).
- Spare flops are on no scan chain, a tenth of the listed registers lie over
  120 um from a spare group
  ([runs/spare-fix-delay.rst](runs/spare-fix-delay.rst)), and the spine has
  no tracks kept for metal-only wires.
- The decaps give about a third of the decoupling that one cycle's charge
  needs, and dynamic drop is not analysed (design specification, section 7.1).
- Reading `ID`, `REVISION`, `ID` cannot see a core reset between the reads
  ([runs/revision-after-reset.rst](runs/revision-after-reset.rst)).
- Metal density is not checked, and the layout has no metal fill.
- The top's drop run takes each slice's power as one figure.

## Documents

- [doc/specification.rst](doc/specification.rst): design specification
- [doc/interface.rst](doc/interface.rst): interface specification and errata
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): design review results
- [runs/release-history.rst](runs/release-history.rst): releases 1.0 to 1.4 and their builds
- [runs/](runs/): run table and run records
- [signoff/pending](signoff/pending): targets not met yet
