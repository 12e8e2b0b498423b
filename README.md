# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r03 (commit fdadde3, RTL of e48803b),
drawn by `make figure`: accumulator banks at the west corners, Stokes banks
and the Voigt table at the east corners, the keep-out at the north-east
corner.

## Targets

Figures from the whole sign-off run of commit 186472f from a clean checkout
(`make signoff`, `runs/008_signoff.rst`), on the routed block of run r03,
which that checkout rebuilt identically.

| Target | Requirement | Measured | State |
|---|---|---|---|
| Core clock, setup at the slow corner, maximum RC | 8.333 ns | worst slack +0.237 ns | met |
| Hold at the fast corner, minimum RC | no violation | worst slack +0.055 ns | met |
| Iteration cycles | 1,100/LANES + 250 = 1,350 at LANES = 1 | 1,344 (bench and routed netlist) | met |
| First Jacobian row at the lanes | at most 60 cycles | 82 | missed |
| Accumulation | one word per cycle | 1.0 cycles per word | met |
| Cells | about 32,000; sign-off bound 96,000 | 135,310 without buffers and ties (145,021 in all) | missed |
| Outline | 1.4:1 at 53% | 3,046.56 x 2,184.84 um, 1.39:1, 53.0% of the scan netlist | proposed for the freeze |
| Static IR drop, fed at the block's TopMetal1 pins | at most 3% | 0.061% on VDD, 0.040% on VSS, at 75.7 mW | met |
| DRC, LVS | no marker; clean | kit's main rules pass; LVS 11 of 11 | met |
| Per-stage worst slack, routed | table | `build/flow/reports/stage_slack.txt`, excerpt in `runs/008_signoff.rst` | made |
| Clock insertion and skew at port registers and SRAMs | measured | 2.19 ns mean, 0.134 ns spread at port registers; SRAM pins 1.95 to 2.09 ns | measured |
| Bench against the model | bit-exact | 10 of 10 runs on RTL and both netlists | met |
| Coverage | 90% of lines and branches | 98.7% and 97.7%, in CI | met |
| Mutants | caught, or a better test | 26 of 30, and 19 of 20 in control | sign-off passes; the five survivors are listed below |

## What is closed and what is open

Sign-off verdict: SIGNOFF OPEN. Every check passes except the two items in
`signoff/pending`:

- The cell count is about 1.4 times the sign-off bound (`runs/001_size.rst`).
  The six forward-difference lanes of the synthesizer and the solver's FP32
  systems set it, and LANES = 1 is already the smallest.
- The first Jacobian row reaches the lanes after 82 cycles against 60
  (`doc/plan.rst`, Cycle budget).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
tables (`doc/design_review.rst`), the bit-exact model (`model/`), the RTL
(`rtl/`), the testbench (`tb/`), unit benches and own checks (`tests/`),
constraints for both modes (`constraints/`), and the flow from synthesis
through scan, clock trees, routing, fill and the GDS merge (`flow/`), with
the hand-off views (`make views`), checked against the layout.

Also open or left out, and written down:

- DRC runs the kit's main rules. Its extra rules are left out, as a release
  run leaves them out for a block of over 10,000 cells, and density is not
  checked.
- Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply from TopMetal1 (`doc/units/floorplan.rst`).
- Four mutants survive the bench: a sticky bit in one FP32 multiply-add, a
  builder flag without reset whose effect is overwritten by the next pass,
  a leading-zero constant of the sum conversion that only sums above 2^46
  would show, and an SRAM read enable held on, which changes no output. A
  mutant that never disables the macros before a core reset survives the
  bench too, and `tests/own/reset_assert` catches it.
- The upset check (`tests/own`) runs on the RTL only.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the bench (lock, design, bench, coverage, mutants), the
macro-pin check against core resets, the flow from synthesis to the placed
design, the floorplan check, equivalence of the netlists with the RTL, and
the early sign-off on the placed DEF, in about 16 minutes. Other targets:
`make synth`, `make place`, `make final` (routed block and GDS, about 8
minutes), `make views` (LEF, Liberty at the slow and fast corners, netlist,
SPEF, GDS, SDC, and their check), `make signoff` (the whole sign-off, about
an hour, then the own checks: scan flush, four-state reset, per-stage slack,
clock report), `make picture`, `make figure`, `make units` (unit benches),
`python3 -m model.make_cases` (regenerates `tests/cases/`), `tb/run.sh` (the
bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, Python 3 with NumPy and
ImageMagick. `build/` holds every result and can be a link to a cache folder.
