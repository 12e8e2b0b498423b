# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r11 (commit c2dc4d9), drawn by
`make figure`: accumulator banks at the west corners, Stokes banks and the
Voigt table at the east corners, the keep-out at the north-east corner.

## Release 1.1

Release 1.1 is commit c2dc4d9. It builds the planned two multiply-add lanes
(`LANES` = 2 at the top level) in the outline of release 1.0, so that each
iteration takes 772 cycles instead of 1,322. Two runs on one clean checkout,
in an empty folder with an empty build folder, judged it:

| Run | Command | Verdict |
|---|---|---|
| r11 (`runs/018_release_1_1.rst`) | `make final`, then `make signoff` with `--record` | **SIGNOFF PASS**, 29 checks, nothing pending; the own checks and, after r12, the hand-off views passed on the same database |
| r12 (`runs/018_release_1_1.rst`) | `signoff run signoff/rainier_mei.toml --release`, in a run of its own on the same checkout, beside the locked limits | **SIGNOFF PASS**, 30 checks, with the record check (22 of 22 figures within 2% of r11's) and 26 of 30 mutants caught by the design bench alone |

The model's cases were regenerated at two lanes with every results file
unchanged and only the pass timing new, the bench runs bit-exact on the RTL
and both netlists, and the layout was closed again with a new floorplan and
placement for the channels of the macro stacks, a planned tree for the core
reset, a clock tree of buffers and inverters, hold repair with delay cells
and a routed repair that also mends hold (`runs/017_two_lanes.rst`).

To build release 1.1, check out c2dc4d9 and run `make final`, then
`make signoff`.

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

Release 1.1 figures come from the sign-off run r11 of commit c2dc4d9
(`runs/018_release_1_1.rst`), release 1.0 figures from run r08 of commit
e32db04 (`runs/014_signoff.rst`), unless the row names another run.

| Target | Requirement | 1.0 (LANES = 1, r08) | 1.1 (LANES = 2, r11) | State at 1.1 |
|---|---|---|---|---|
| Core clock, setup at the slow corner, maximum RC | 8.333 ns | +0.655 ns | +0.561 ns | met |
| Hold at the fast corner, minimum RC | no violation | +0.059 ns | +0.078 ns | met |
| First Jacobian row at the lanes | at most 60 cycles | 60 | 60, in every pass of the bench on RTL and both netlists | met |
| Iteration cycles | 1,100/LANES + 250: 1,350 at one lane, 800 at two | 1,322 | 772 | met |
| Iteration at the other lane counts (model) | 1,350, 800 and 616 at one, two and three lanes | 772 and 639 at two and three | 1,322 and 639 at one and three | met at one, missed at three |
| Accumulation | one word per cycle | 1.0 cycles per word | 1.0 cycles per word | met |
| Cells | planned 140,000 (first estimate 32,000), locked ceiling 280,000 | 146,807 without buffers and ties (157,010 synthesized, 184,502 placed) | 151,255 without buffers and ties (161,583 synthesized, 187,440 placed) | met |
| Outline | fixed at RTL freeze | 3,046.56 x 2,184.84 um, 59.2% utilized after the repairs | the same outline, 59.7% utilized after the repairs | met |
| Static IR drop, fed at the block's TopMetal1 pins | at most 3% | 0.50% (6.0 mV) at 87.4 mW | 0.41% (4.9 mV) at 81.1 mW | met |
| Power at the sustained workload | measured | 87.4 mW | 81.1 mW, of which 19.7 mW in the clock tree (23.5 mW at 1.0) | measured |
| Clock insertion at the `clk_core` registers, flow extraction | measured at every corner | mean 2.234, 1.407 and 0.934 ns, spread 0.264, 0.160 and 0.108 ns (run v01) | mean 1.810, 1.150 and 0.778 ns, spread 0.164, 0.095 and 0.075 ns | measured |
| DRC, LVS | no marker; clean | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11 | met |
| Global routing before detailed routing | no overflow | 0 tracks first, 1 after the repairs | 2 tracks first, 1 after the repairs | open |
| Per-stage worst slack, routed | table | +0.670 ns | +0.595 ns, `doc/stage_slack.rst` (generated from run r11) | made |
| Bench against the model | bit-exact | 10 of 10 runs on RTL and both netlists | 10 of 10 runs on RTL and both netlists | met |
| Coverage | 90% of lines and branches | 99.3% and 98.6% | 99.3% and 98.3% | met |
| Mutants | 26 of 30 caught, 14 of 20 in control; at a release by the design bench alone | 27 of 30 (26 by the design bench), 20 of 20; at the release bars 26 of 30 and 19 of 20 | 27 of 30 (26 by the design bench), 20 of 20 (19 by the design bench); at the release bars (r12), by the design bench alone, 26 of 30 and 19 of 20 | met |

## What is closed and what is open

Release 1.1 passes every check of the sign-off with `--record`, and the
release bars in a run of its own on the same checkout, with the machine
otherwise idle. Each iteration takes 772 cycles against 800, and the first row
reaches the lanes after 60 cycles, as at one lane. The second lane costs
4,573 synthesized cells, and the block closes in the frozen outline with
0.561 ns of setup slack. Power fell by 6 mW from release 1.0, mostly in the
clock tree, which now uses inverters as well as buffers and reaches the
registers 0.42 ns sooner (`runs/017_two_lanes.rst`, Clock tree).

The design bench meets the release mutant bar of 26 of 30 with no margin.
For each survivor we have an argument that no output can show it, not a
proof: the builder's valid flag without reset is overwritten before any
read, the synthesizer never holds its step counter at two lanes, and lane
5's Doppler-width exponent only reaches values that no output uses. A
fourth survivor, a read enable of a Stokes bank held on, shows only at the
macro pins, where the extra bench catches it.

Open or left out, and written down:

- Global routing ends with one track of overflow on one edge, at the west
  end of `u_vf_table`'s core-facing side, and the flow starts detailed
  routing from there; detailed routing ends clean. The requirement of no
  overflow is not met. Sixteen recorded trials took the two-lane block from
  318 tracks to this one (`runs/017_two_lanes.rst`), and the last track
  moves between the corners of the inner macros and the solver's
  multiplexers from trial to trial. Release 1.0 left one track too.
- At LANES = 3 the synthesizer's wavelength program sets the pass, so that
  configuration misses its iteration budget (639 against 616 cycles).
- DRC runs the kit's main rules; the extra rules are left out, as a release
  run leaves them out above 10,000 cells, and density is not checked.
- The hand-off SPEF, Liberty and SDC come from the flow's extraction. In
  sign-off's extraction of the same layout the clocks reach the registers
  a little later (`doc/integration.rst`, Clocks).
- Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply from TopMetal1 (`doc/units/floorplan.rst`).
- The cell count (151,255 logic cells) is about 4.7 times the first estimate
  of 32,000: forward differences keep six multipliers busy, and the solver's
  FP32 systems sit in flops (`runs/001_size.rst`, `doc/plan.rst`, Size).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review tables
(`doc/design_review.rst`, with the review of two lanes), the bit-exact model
(`model/`), the RTL (`rtl/`), the testbench (`tb/`), unit benches and own
checks (`tests/`), constraints for both modes (`constraints/`), the flow from
synthesis to the merged GDS (`flow/`), and the hand-off views (`make views`)
with Liberty and SDC at the slow, typical and fast corners, checked against
the layout and, for each SDC, against the sign-off constraints at its corner.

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
at the three corners, clock tree report), `make clock_tree` (levels, cells,
clock gates and longest branches of the tree), `make picture`, `make figure`,
`make units` (unit benches), `python3 -m model.make_cases` (regenerates
`tests/cases/`), `python3 -m model.synth_steps` (writes the synthesizer's
step table), `tb/run.sh` (the bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, KLayout's Python module,
Python 3 with NumPy and ImageMagick. `build/` holds every result and can be a
link to a cache folder.
