# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r01 (commit f244068), drawn by
`make figure`: accumulator banks at the west corners, Stokes banks and the
Voigt table at the east corners, the keep-out at the north-east corner.

## Targets

Figures from run p06 of `runs/runs.csv` (commit 3b422d5, placement, slow
corner, ideal clocks) and from the bench on the same commit.

| Target | Requirement | Measured | State |
|---|---|---|---|
| Core clock at the slow corner, placed | 8.333 ns, WNS no worse than -0.42 ns | WNS +0.208 ns, TNS 0 | met at placement |
| Setup and hold, routed and extracted in the flow (run r02, commit 93a8e24) | slow setup, fast hold | +0.714 ns, +0.009 ns | met in the flow; sign-off on run r01 read -0.156 ns and -0.012 ns |
| Iteration cycles | 1,100/LANES + 250 = 1,350 at LANES = 1 | 1,344 | met |
| First Jacobian row at the lanes | at most 60 cycles | 82 | missed |
| Accumulation | one word per cycle | 1.0 cycles per word | met |
| Cells | about 32,000; sign-off bound 96,000 | 144,706 | missed |
| Outline | 1.4:1 at 53% | 3,049.92 x 2,184.84 um, 1.40:1, 53.0% | derived, not frozen |
| Keep-out, pin edges, macro stacks | as specified | floorplan check: 64 of 64 pass | met at placement |
| Bench against the model | bit-exact | 10 of 10 runs pass | met |
| Mutants | 26 of 30 | 26 of 30 | met |
| Coverage | 90% of lines and branches | 98.7% and 97.6% | met |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact model (`model/`), the complete
RTL with every unit and all eight macros (`rtl/`), the testbench (`tb/`) and
unit benches (`tests/unit/`), constraints for both modes (`constraints/`), and
the flow through scan stitching and placement (`flow/`), which meets setup at
the slow corner. The flow goes on through clock trees, routing, fill and the
GDS merge.

Open, each in `signoff/pending` with its figure where sign-off judges it:

- The cell count is about 1.5 times the sign-off bound (`runs/001_size.rst`).
- The first Jacobian row reaches the lanes after 82 cycles against 60
  (`doc/plan.rst`, Cycle budget).
- The block routes (`runs/003_first_route.rst`), and after the flow fixes of
  run r02 the router reports no fault. The first whole sign-off run, on run
  r01 (`runs/005_first_signoff.rst`), passed every check but size,
  electrical (no buffers on the ports) and slack (-0.156 ns setup at maximum
  RC, -0.012 ns hold on a scan input at the fast corner); its crossings now
  pass with their entries, and its DRC deck had not finished. The block is
  not signed off. The outline is derived but not frozen, and the hand-off
  views (`make views`) are not yet checked against the layout. Metal5 straps
  over the standard cells are left out of the grid for now
  (`doc/units/floorplan.rst`).
- Four mutants survive the bench: a sticky bit in one FP32 multiply-add, a
  builder flag without reset whose effect is overwritten by the next pass,
  a leading-zero constant of the sum conversion that only sums above 2^46
  would show, and an SRAM read enable held on, which changes no output.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the bench (lock, design, bench, coverage, mutants), the flow from
synthesis to the placed design, the floorplan check, equivalence of the
netlists with the RTL, and the early sign-off on the placed DEF. Other
targets: `make synth`, `make place`, `make final` (routed block and GDS),
`make views` (LEF, Liberty at the slow and fast corners, netlist, SPEF, GDS, SDC), `make signoff` (the whole sign-off), `make picture`, `make figure`,
`make units` (unit benches), `python3 -m model.make_cases` (regenerates
`tests/cases/`), `tb/run.sh` (the bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, Python 3 with NumPy and
ImageMagick. `build/` holds every result and can be a link to a cache folder.
