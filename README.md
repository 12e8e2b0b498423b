# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r14 (commit c3847cb), drawn by
`make figure`: accumulator banks at the west corners, Stokes banks and the
Voigt table at the east corners, the keep-out at the north-east corner.

## Release 1.2

Release 1.2 gates the clocks of the registers that hold, to cut the power of
the sustained workload, with everything else of release 1.1 held: 120 MHz,
the outline, first row 60 and iteration 772 cycles, the bench as locked. The
configuration copies are kept in five field groups, each behind a clock gate
of its own in each copy, which opens on that copy's write of the group or
while the three copies disagree; every synthesizer lane register and every
position of the builder's row buffer has a gate under its unit's gate
(`runs/019_clock_gating.rst`). The block has 189 clock gates against 9.

The sign-off runs were made on one clean checkout of commit c3847cb, in an
empty folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| r14 (`runs/020_release_1_2.rst`) | `make final`, then `make signoff` with `--record` | **SIGNOFF PASS**, 29 checks, nothing pending; `make views` passed on the same database |
| r15 (`runs/020_release_1_2.rst`) | `signoff run signoff/rainier_mei.toml --release`, in a run of its own on the same checkout, beside the locked limits | **SIGNOFF FAIL** in the mutant bar alone: 25 of 30 by the design bench against 26; the other 29 checks passed, the record check with 22 of 22 figures |
| r16 (`runs/020_release_1_2.rst`) | `make final`, then `make signoff` without `--record`, on one clean checkout of commit 6bed5ce | **SIGNOFF PASS**, 30 checks, the record check with 22 of 22 figures against r14; every figure equal to r14's; the own checks and `make views` passed |

Release 1.2 is therefore signed off with `--record` and missed at the
release bars by one mutant (below, and `runs/020_release_1_2.rst`). The
machine was otherwise idle for r15. The own checks passed on r14's
database: the scan flush, the four-state reset and the upset check of the
gated copies with the scripts of c3847cb, and the stage slack, the clock
report at three corners, the clock tree report and the enable paths with
those of d84aa24, after the first stage slack run had stopped on the new
gates' enables, which fit no group.

The commits after c3847cb change only the stage slack groups, tool notes and
documents, so `make final` on them rebuilds r14's database unchanged. Run
r16 did so from a clean checkout of 6bed5ce, after r14's build folder had
been lost, and sign-off gave the same figures. To build release 1.2, check
out d84aa24 or a later commit of this release and run `make final`, then
`make signoff`.

The first build of the same flow, run r13 of commit 3630adb, failed only the
150 ps clock-pin slew at the typical corner, on one pin behind a small leaf
inverter of the accumulator's gated tree. The routed repair now resizes such
leaves (`runs/020_release_1_2.rst`).

## Release 1.1

Release 1.1 is commit c2dc4d9, with the planned two multiply-add lanes. Run
r11 gave SIGNOFF PASS with `--record` (29 checks) and run r12 SIGNOFF PASS
with the release bars (30 checks, 26 of 30 mutants by the design bench
alone), both on one clean checkout (`runs/018_release_1_1.rst`). To build
release 1.1, check out c2dc4d9 and run `make final`, then `make signoff`.

## Release 1.0

Release 1.0 is commit e32db04, built with `LANES` = 1. Run r08 gave
SIGNOFF PASS with `--record` (29 checks, `runs/014_signoff.rst`) and run
r10 SIGNOFF PASS with the release bars (30 checks,
`runs/015_release_bars.rst`); r09 had failed the mutant bar alone while
other jobs shared the machine. Release 1.0 stays buildable from its own
commit: check out e32db04 and run `make final`, then `make signoff`. The
commits after e32db04 up to 996aafa add only records, documents and the
hand-off views at three corners, so `make final` on any of them up to
996aafa rebuilds the database of release 1.0 as well.

## Targets

Release 1.2 figures come from the sign-off run r14 of commit c3847cb
(`runs/020_release_1_2.rst`), release 1.1 figures from run r11 of commit
c2dc4d9 (`runs/018_release_1_1.rst`), release 1.0 figures from run r08 of
commit e32db04 (`runs/014_signoff.rst`), unless the row names another run.

| Target | Requirement | 1.0 (LANES = 1, r08) | 1.1 (LANES = 2, r11) | 1.2 (gated, r14) | State at 1.2 |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner, maximum RC | 8.333 ns | +0.655 ns | +0.561 ns | +0.628 ns (shift +7.212 ns) | met |
| Hold at the fast corner, minimum RC | no violation | +0.059 ns | +0.078 ns | +0.077 ns in both modes | met |
| Power at the sustained workload | at most 65 mW for 1.2 (20% below 1.1) | 87.4 mW | 81.1 mW | 49.1 mW | met |
| Its parts: sequential, clock tree, combinational, SRAM, leakage | measured | | 51.1, 19.7, 8.8, 1.5 and 0.04 mW | 27.5, 11.7, 8.4, 1.5 and 0.04 mW | measured |
| Energy of the workload run (842 us) | measured | | 68,343 nJ | 41,362 nJ | measured |
| Clock gates | measured | 8 | 9 | 189: 15 for the configuration copies, 160 for lane registers, 5 for buffer positions, 9 unit gates | measured |
| Worst path into a gate's enable, slow corner | positive | | | +1.013 ns in `func` (the start group's disagree test into copy c's gate), +42.680 ns in `shift` | met |
| First Jacobian row at the lanes | at most 60 cycles | 60 | 60 | 60, in every pass of the bench on RTL and both netlists | met |
| Iteration cycles | 1,100/LANES + 250: 1,350 at one lane, 800 at two | 1,322 | 772 | 772 | met |
| Iteration at the other lane counts (model) | 1,350, 800 and 616 at one, two and three lanes | 772 and 639 at two and three | 1,322 and 639 at one and three | as 1.1 | met at one, missed at three |
| Accumulation | one word per cycle | 1.0 cycles per word | 1.0 cycles per word | 1.0 cycles per word | met |
| Cells | planned 140,000 (first estimate 32,000), locked ceiling 280,000 | 146,807 without buffers and ties (157,010 synthesized, 184,502 placed) | 151,255 without buffers and ties (161,583 synthesized, 187,440 placed) | 145,959 without buffers and ties (155,921 synthesized, 183,083 placed) | met |
| Outline | fixed at RTL freeze | 3,046.56 x 2,184.84 um, 59.2% utilized after the repairs | the same outline, 59.7% | the same outline, 59.1% | met |
| Static IR drop, fed at the block's TopMetal1 pins | at most 3% | 0.50% (6.0 mV) at 87.4 mW | 0.41% (4.9 mV) at 81.1 mW | 0.47% (5.7 mV) at 49.1 mW | met |
| Clock insertion at the `clk_core` registers, sign-off extraction | measured at every corner | | reference 1.838, 1.218 and 0.861 ns | reference 2.385, 1.554 and 1.078 ns; flow extraction, late arrival: mean 2.498, 1.626 and 1.128 ns, spread 0.268, 0.195 and 0.162 ns | measured |
| Hand-off views against sign-off | clock arrival within 20 ps at each corner | | about 0.1 ns early | reference arrival of the hand-off SDC within 6.3, 5.1 and 3.6 ps of sign-off's at slow, typical and fast | met |
| DRC, LVS | no marker; clean | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11 | met |
| Global routing before detailed routing | no overflow | 0 tracks first, 1 after the repairs | 2 tracks first, 1 after the repairs | 0 tracks first, 1 after the repairs | open |
| Per-stage worst slack, routed | table | +0.670 ns | +0.595 ns | +0.549 ns over 77 groups, `doc/stage_slack.rst` (generated from run r14) | made |
| Bench against the model | bit-exact | 10 of 10 runs on RTL and both netlists | 10 of 10 | 10 of 10 | met |
| Coverage | 90% of lines and branches | 99.3% and 98.6% | 99.3% and 98.3% | 99.3% and 98.2% | met |
| Mutants | 26 of 30 caught, 14 of 20 in control; at a release by the design bench alone | 27 of 30 (26 by the design bench), 20 of 20 | 27 of 30 (26 by the design bench), 20 of 20 (19); release bars 26 and 19 | 26 of 30 (25 by the design bench), 20 of 20 (19); at the release bars (r15), by the design bench alone, 25 of 30 | missed by one at the release bars |

## What is closed and what is open

Release 1.2 passes every check of the sign-off with `--record`. The power of
the sustained workload fell from 81.1 to 49.1 mW, 39% below release 1.1 and
16 mW under the target of 65 mW, on the same workload, corner, activity window
and power settings; the workload's energy fell from 68,343 to 41,362 nJ. The
configuration copies went from 18.6 mW to 0.26 mW, and the clock tree from
19.7 to 11.7 mW (`runs/power_r11.rst`, `runs/power_r14.rst`). Setup, hold,
the cycle figures, the outline, the IR drop and the cell count all hold; the
block is 5,662 synthesized cells smaller than release 1.1, since the gated
lane registers and buffer positions need no hold multiplexers. The gates
deepen the tree: the registers see the clock 0.55 ns later at the slow
corner than in release 1.1.

The release bars of run r15 are not met in one item: by the design bench
alone it catches 25 of the 30 drawn mutants, and the bar is 26. The gated RTL
moved the draw. The prover showed three mutants to change no output and set
two aside, among them the write term of one copy's group, which the vote
masks, and a row gate's test enable. One of their replacements is the
solver's conversion count without reset, which no port shows, since every
solve start clears it and only an active solve reads it. Release 1.1 met the
same bar with no margin. Each proof runs under a fixed CPU limit, which a
probe with a larger `patience` in the sign-off configuration left unchanged,
with the same four survivors (mp1). Until a case or a proof settles one of
the survivors, release 1.2 is signed off with `--record` but not at the
release bars.

Open or left out, and written down:

- The release bar for mutants by the design bench alone: 25 of 30 against 26
  (above). The survivors are the builder's valid flag without reset, the
  synthesizer's step counter on its hold arm, lane 5's Doppler-width
  exponent and the solver's conversion count without reset; each has an
  argument that no output can show it, not a proof
  (`runs/020_release_1_2.rst`, Mutant survivors and the prover's time). A fifth, a read enable of a
  Stokes bank held on, shows only at the macro pins, where the extra bench
  catches it. No case reaches them, and neither the design nor the draw was
  changed for them.
- Global routing ends with one track of overflow on one edge after the
  repairs, none on the first routes, within the flow's limit of one, as in
  releases 1.0 and 1.1; detailed routing ends clean. A trial with the
  platform's via values still in the database (t3c) had none after the
  repairs as well. The requirement of no overflow is not met.
- At LANES = 3 the synthesizer's wavelength program sets the pass, so that
  configuration misses its iteration budget (639 against 616 cycles).
- DRC runs the kit's main rules; the extra rules are left out, as a release
  run leaves them out above 10,000 cells, and density is not checked.
- Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply from TopMetal1 (`doc/units/floorplan.rst`).
- Scan capture (`scan_mode` at 1 with `scan_en` at 0) is not timed.
- The address, flag and data of a register access are held once for the
  three configuration copies, so an upset in them in the cycle of a write
  reaches all three (`doc/design_review.rst`, CG-3); the host reads back.
- The cell count (145,959 logic cells) is about 4.6 times the first estimate
  of 32,000: forward differences keep six multipliers busy, and the solver's
  FP32 systems sit in flops (`runs/001_size.rst`, `doc/plan.rst`, Size).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review tables
(`doc/design_review.rst`, with the reviews of two lanes and of the clock
gates), the bit-exact model (`model/`), the RTL (`rtl/`), the testbench
(`tb/`), unit benches and own checks (`tests/`), constraints for both modes
(`constraints/`), the flow from synthesis to the merged GDS (`flow/`), and the
hand-off views (`make views`) with Liberty and SDC at the slow, typical and
fast corners, checked against the layout and, for each SDC, against the
sign-off constraints at its corner. Since 1.2 the flow takes the kit's via
resistance into its extraction, so the hand-off views give sign-off's clock
arrival within 7 ps at every corner.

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
at the three corners, clock tree report, enable paths), `make clock_tree`
(levels, cells, clock gates and longest branches of the tree),
`make enable_paths` (worst path into the clock gates' enables in each mode, and the check on its bad input, which must fail),
`make power_table POWER_SIGNOFF=build/signoff/full POWER_RUN=NAME
POWER_COMMIT=COMMIT` (power by unit and register group), `make picture`,
`make figure`,
`make units` (unit benches), `python3 -m model.make_cases` (regenerates
`tests/cases/`), `python3 -m model.synth_steps` (writes the synthesizer's
step table), `tb/run.sh` (the bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, KLayout's Python module,
Python 3 with NumPy and ImageMagick. `build/` holds every result and can be a
link to a cache folder.
