# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r08 (commit e32db04), drawn by
`make figure`: accumulator banks at the west corners, Stokes banks and the
Voigt table at the east corners, the keep-out at the north-east corner.

## Release 1.0

Release 1.0 is commit e32db04. Two runs from clean checkouts, each in an
empty folder with an empty build folder, judged it:

| Run | Command | Verdict |
|---|---|---|
| r08 (`runs/014_signoff.rst`) | `make final`, then `make signoff` with `--record` | **SIGNOFF PASS**, 29 checks, nothing pending; the own checks and the hand-off views passed on the same database |
| r10 (`runs/015_release_bars.rst`) | `make final`, then `signoff run signoff/rainier_mei.toml --release`, in a run of its own beside the locked limits | **SIGNOFF PASS**, 30 checks, with the record check against `runs/signoff.csv` and 26 of 30 mutants caught by the design bench alone |

The first release-bar run, r09, failed on the mutant bar alone with 25 of
30, because the prover did not settle mutant 2 while other jobs shared the
machine. Run r10 repeated it on an idle machine. The design bench meets that
bar with no margin (`runs/015_release_bars.rst`).

The commits after e32db04 add run records, documents, and hand-off views and
clock figures at all three corners. They leave the RTL, the constraints, the
bench and every layout stage as they were, so `make final` on a later commit
rebuilds the database of release 1.0, and `make views` then writes its
views. To build the release from its own commit, check out e32db04 and run
`make final`, then `make signoff`.

## Targets

Figures from the whole sign-off run r08 of commit e32db04 from a clean
checkout (`runs/014_signoff.rst`) unless the row names another run.

| Target | Requirement | Measured | State |
|---|---|---|---|
| Core clock, setup at the slow corner, maximum RC | 8.333 ns | worst slack +0.655 ns | met |
| Hold at the fast corner, minimum RC | no violation | worst slack +0.059 ns | met |
| First Jacobian row at the lanes | at most 60 cycles | 60, in every pass of the bench on RTL and both netlists | met |
| Iteration cycles | 1,100/LANES + 250 = 1,350 at LANES = 1 | 1,322 | met |
| Iteration at LANES = 2 and 3 (model) | 800 and 616 | 772 and 639 | met at 2, missed at 3 |
| Accumulation | one word per cycle | 1.0 cycles per word | met |
| Cells | planned 140,000 (first estimate 32,000), locked ceiling 280,000 | 146,807 without buffers and ties (157,010 synthesized, 184,502 placed) | met |
| Outline | fixed at RTL freeze | 3,046.56 x 2,184.84 um, 1.39:1; 55.5% utilization of the scan netlist | met |
| Static IR drop, fed at the block's TopMetal1 pins | at most 3% | 0.49% on VDD (5.9 mV), 0.50% on VSS (6.0 mV), at 87.4 mW | met |
| Power at the sustained workload | measured | 87.4 mW | measured |
| Clock insertion at the `clk_core` registers (run v01 on the r08 database) | measured at every corner | mean 2.234, 1.407 and 0.934 ns, spread 0.264, 0.160 and 0.108 ns at slow, typical and fast | measured |
| DRC, LVS | no marker; clean | kit's main rules pass, no marker; LVS 11 of 11 | met |
| Global routing before detailed routing | no overflow | 1 track on 1 edge (8 in run r05, 1,899 in run r03) | open |
| Per-stage worst slack, routed | table | `doc/stage_slack.rst` (generated from run r08) | made |
| Bench against the model | bit-exact | 10 of 10 runs on RTL and both netlists | met |
| Coverage | 90% of lines and branches | 99.3% and 98.6% | met |
| Mutants | 26 of 30 caught, 14 of 20 in control | 27 of 30 (26 by the design bench alone), 20 of 20 in control; at the release bars (r10), by the design bench alone, 26 of 30 and 19 of 20 | met |

## What is closed and what is open

Every check of the sign-off passes, and so do the release bars. The
first-row latency, which the first
full pass missed (82 cycles), meets 60 cycles after three reviewed changes of
the synthesizer (`runs/010_latency_table_words.rst` to
`runs/012_latency_fold.rst`). The mutant bar, open at r05 (24 of 30), is met.
Bench cases now reach the saturation threshold of synthesizer lane 0, an
exact rounding tie in the solver's second multiply-add unit and every bit of
the convergence threshold. For each of the three survivors of r08 we have
an argument that no output can show it, not a proof. At a release only the
design bench counts, and a fourth survivor, a read enable of a Stokes bank
held on, shows only at the macro pins, so the bench meets the bar with no
margin. The builder's valid
flag without reset is overwritten before any read. No sum reaches the
conversion constant for a leading one at bit 46, since a pass sums 24
products of at most 2^41 - 2^25 (`doc/units/numerics.rst`). Lane 5's
Doppler-width exponent only reaches values that no output uses.

Open or left out, and written down:

- Global routing ends with one track of overflow on one edge, at the
  south-east corner of `u_stokes_bank1`; the flow starts detailed routing
  from there, and detailed routing ends clean. Padding of the solver's
  multiplexer cells, soft blockages at the inner macro corners and setup
  repair by sizing alone on the global routes took it from 8 tracks (r05)
  to 1 (`runs/009_global_route.rst`, trials k1 to k8).
- At LANES = 3 the synthesizer's wavelength program sets the pass, so that
  configuration misses its iteration budget (639 against 616 cycles). The
  block is built at LANES = 1.
- DRC runs the kit's main rules; the extra rules are left out, as a release
  run leaves them out above 10,000 cells, and density is not checked.
- The hand-off SPEF, Liberty and SDC come from the flow's extraction. In
  sign-off's extraction of the same layout the clocks reach the registers
  about 0.1 ns later at every corner (`doc/integration.rst`, Clocks).
- Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply from TopMetal1 (`doc/units/floorplan.rst`).
- The cell count (146,807 logic cells) is about 4.4 times the first estimate of
  32,000: forward differences keep six multipliers busy, and the solver's
  FP32 systems sit in flops (`runs/001_size.rst`, `doc/plan.rst`, Size).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review tables
(`doc/design_review.rst`), the bit-exact model (`model/`), the RTL (`rtl/`),
the testbench (`tb/`), unit benches and own checks (`tests/`), constraints
for both modes (`constraints/`), the flow from synthesis to the merged GDS
(`flow/`), and the hand-off views (`make views`) with Liberty and SDC at the
slow, typical and fast corners, checked against the layout and, for each SDC,
against the sign-off constraints at its corner (`runs/016_corner_views.rst`).
The clock insertion and spread at the three corners are in
`doc/integration.rst`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the bench (lock, design, bench, coverage, mutants), the
macro-pin check against core resets, the flow from synthesis to the placed
design, the floorplan check, equivalence of the netlists with the RTL, and
the early sign-off on the placed DEF. Other targets: `make synth`,
`make place`, `make global_route`, `make final` (routed block and GDS),
`make views` (LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF, GDS, SDC of each mode at each corner, and their checks),
`make signoff` (the whole sign-off, then the own checks: scan flush,
four-state reset, upset check on the netlists, per-stage slack, clock report
at the three corners), `make picture`, `make figure`,
`make units` (unit benches), `python3 -m model.make_cases` (regenerates
`tests/cases/`), `python3 -m model.synth_steps` (writes the synthesizer's
step table), `tb/run.sh` (the bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, KLayout's Python module,
Python 3 with NumPy and ImageMagick. `build/` holds every result and can be a
link to a cache folder.
