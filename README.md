# Rainier-MEI

Rainier-MEI is the Stokes demodulation and Milne-Eddington inversion engine of
a solar polarimeter processor. It accumulates image tiles from the
frame-memory controller, demodulates them into Stokes I, Q, U and V at six
wavelengths, and fits a Milne-Eddington atmosphere to every pixel by
Levenberg-Marquardt iterations. It is one flat IHP SG13G2 block,
`rainier_mei`, with eight SRAM macros, at 120 MHz at the slow corner.

![Routed block](doc/figures/routed.png)

The picture is the routed block of run r21 (commit bec84d7), drawn by
`make figure`: accumulator banks at the west corners, Stokes banks and the
Voigt table at the east corners, the keep-out at the north-east corner.
`doc/figures/routed_spares.png` is the same block at full size with each of
the 209 spare-cell groups framed.

## Release 1.4

Release 1.4 mends three one-cycle races between a register write and a
start that the block makes by itself, with the bench, outline, grid, spare
groups and 120 MHz of release 1.3. A `RUN` accepted in the cycle that a
demodulation would start now runs first while the demodulation waits, and
a write to the accumulator group in the cycle that a tile's first `pix_sof`
word is taken, or to the inverter group in the cycle that `AUTO_RUN` starts
an inversion, is refused (`doc/interface.rst`, Requests that meet). The
size check reads the planned size of 140,000 cells from the locked limits
and holds the synthesized netlist to 1.5 times it, 210,000. The sign-off
runs were made on one clean checkout of commit bec84d7, in an empty folder
with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| r21 (`runs/022_release_1_4.rst`) | `make final`, then `make signoff` with `--record` | **SIGNOFF PASS**, 29 checks in three modes (`func`, `shift`, `capture`), size 145,112 cells against 210,000, nothing pending; the own checks passed, and `make views` passed on the same database with the Makefile of bc6792b |
| r22 (`runs/022_release_1_4.rst`) | `signoff run signoff/rainier_mei.toml --release`, in a run of its own on the same checkout, with the machine otherwise idle | **SIGNOFF FAIL** in the mutant bar alone: 25 of 30 by the design bench against 26, the survivors of 1.2 and 1.3; the other 29 checks passed, the record check with 22 of 22 figures |
| l1 (`runs/022_release_1_4.rst`) | `tb/run.sh verilator` on a scratch copy with `LANES` = 1 and the cases regenerated | 10 of 10 runs pass on the RTL, 1,322 iteration cycles, first row 60 |

The first build, run r20 of commit c0ef52b, stopped in the routed repair:
a slew buffer (`buf_1`) drove 0.31 pF at the slow corner against its
limit of 0.30, and the repair with the lowered limit took its round back.
The stage now gives such a buffer the next drive strength first
(`tools/eco.tcl`), and r21 ended the stage with no limit miss.

The own race bench (`make races`, in `make ci`) sweeps each race cycle by
cycle at LANES 2 and 1, with two more sweeps from the review of the
changed plan (tiles streamed back to back, and `AUTO_RUN` set at a tile's
end). It passes on the RTL and fails at the ports on three bad copies: the
RTL without the mend, a copy that takes words in the cycle of
`wave_taken`, and a copy where `tile_done` outranks the start in
`TILE_READY`.

To build release 1.4, check out bec84d7 or a later commit of this release
and run `make final`, then `make signoff`. The commits after bec84d7 change
only tests, records, documents and the views rule of bc6792b, so `make
final` on them rebuilds r21's database unchanged. Use bc6792b or later for
`make -j views`. The metal-only trial patch `tests/cases/spare_buffers.eco`
names nets of release 1.3's netlist: `make metal_eco ECO=spare_buffers` and
`make metal_eco_refuse` run on the database of commit 6c42045 (release
1.3), and the new layout does not need them.

## Release 1.3

Release 1.3 prepares the base layers for tape-out, with the RTL, the bench,
the outline and 120 MHz of release 1.2. It adds groups of spare cells, a
scripted stage for changes in metal alone, scan capture timed as a third
mode, an abstract that leaves the keep-out corner open to the chip, an own
check of the grid's current density, and global routing without overflow.
The sign-off runs were made on one clean checkout of commit 6c42045, in an
empty folder with an empty build folder:

| Run | Command | Verdict |
|---|---|---|
| r18 (`runs/021_release_1_3.rst`) | `make final`, then `make signoff` with `--record` | **SIGNOFF PASS**, 29 checks in three modes (`func`, `shift`, `capture`), nothing pending; the own checks passed, and `make views` passed on the same database with the views check of 372db2d |
| r19 (`runs/021_release_1_3.rst`) | `signoff run signoff/rainier_mei.toml --release`, in a run of its own on the same checkout, with the machine otherwise idle | **SIGNOFF FAIL** in the mutant bar alone: 25 of 30 by the design bench against 26, the draw and survivors of 1.2; the other 29 checks passed, the record check with 22 of 22 figures |
| x1 (`runs/021_release_1_3.rst`) | `signoff run signoff/rainier_mei.toml -D variant=extra_rules --only drc --out build/signoff/extra_rules`, the kit's extra DRC rules on r18's GDS | **not completed**: stopped four times, for memory beside the record run and then so that the release run fitted the session; open |
| m1 (`runs/021_release_1_3.rst`) | `make metal_eco ECO=spare_buffers`, then `signoff run signoff/rainier_mei.toml -D variant=spare_buffers --only frozen,slack,routing`, on a copy of r18's database | the stage routed five nets again in 2 minutes with no marker; `frozen` (base layers against r18) and `slack` **PASS**; the `routing` check was stopped unfinished, so that the release run fitted the session |

The first build of the same flow, run r17 of commit 3bb5e2e, failed one
item of the routing check: a Metal2 spacing marker inside one net, where
the router had joined a pin's off-track via to two runs 0.05 um apart. The
router's own check and the DRC deck passed it. The finish stage now routes
that net again before fill (`route_again_nets` in `flow/settings.tcl`), and
r18's routing check passed.

The block has 209 groups of 18 spare cells (3,762 cells, `spare_g000_*` to
`spare_g208_*`): two nand2, two nor2, two inverters, and2, or2, xor2, mux2,
a21oi, o21ai, a `buf_2`, a scan flop with reset (`sdfrbpq_1`, as every
register) and four tie-low cells. They are 2.58% of the sign-off's 145,959
logic cells and 2.00% of all standard cells other than fill, decap,
tap and antenna cells, and every row site lies within 99.62 um of a
group (`make spares`). A change in metal alone is made by
`make metal_eco ECO=NAME` from a patch file (`doc/integration.rst`,
Metal-only changes).

To build release 1.3, check out 6c42045 or a later commit of this release
and run `make final`, then `make signoff`. The commits after 6c42045 up to 77abef7 change
only records, documents, the figure target and two own scripts that had
stopped on the spare flops (the views SDC check and the power table, commit
372db2d), so `make final` on them rebuilds r18's database unchanged. Use
372db2d or later for `make views`.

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

Release 1.4 figures come from the sign-off run r21 of commit bec84d7
(`runs/022_release_1_4.rst`), release 1.3 figures from run r18 of commit
6c42045 (`runs/021_release_1_3.rst`), release 1.2 figures from run r14 of commit
c3847cb (`runs/020_release_1_2.rst`), release 1.1 figures from run r11 of commit
c2dc4d9 (`runs/018_release_1_1.rst`), release 1.0 figures from run r08 of
commit e32db04 (`runs/014_signoff.rst`), unless the row names another run.

| Target | Requirement | 1.0 (LANES = 1, r08) | 1.1 (LANES = 2, r11) | 1.2 (gated, r14) | 1.3 (spares, r18) | 1.4 (start races, r21) | State at 1.4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner, maximum RC | 8.333 ns | +0.655 ns | +0.561 ns | +0.628 ns (shift +7.212 ns) | +0.546 ns (shift and capture +7.191 ns) | +0.665 ns (shift +7.210 ns, capture +7.210 ns) | met |
| Hold at the fast corner, minimum RC | no violation | +0.059 ns | +0.078 ns | +0.077 ns in both modes | +0.078 ns in all three modes | +0.080 ns in all three modes | met |
| Power at the sustained workload | at most 65 mW for 1.2 (20% below 1.1) | 87.4 mW | 81.1 mW | 49.1 mW | 48.8 mW | 49.7 mW | met |
| Its parts: sequential, clock tree, combinational, SRAM, leakage | measured |  | 51.1, 19.7, 8.8, 1.5 and 0.04 mW | 27.5, 11.7, 8.4, 1.5 and 0.04 mW | 27.5, 11.2, 8.6, 1.5 and 0.04 mW | 27.5, 12.3, 8.4, 1.5 and 0.04 mW | measured |
| Energy of the workload run (842 us) | measured |  | 68,343 nJ | 41,362 nJ | 41,105 nJ | 41,832 nJ | measured |
| Clock gates | measured | 8 | 9 | 189: 15 for the configuration copies, 160 for lane registers, 5 for buffer positions, 9 unit gates | 189, as 1.2 | 189, as 1.2 | measured |
| Worst path into a gate's enable, slow corner | positive |  |  | +1.013 ns in `func` (the start group's disagree test into copy c's gate), +42.680 ns in `shift` | +1.132 ns in `func`, +42.799 ns in `shift` and `capture` | +1.229 ns in `func`, +42.896 ns in `shift` and `capture` | met |
| First Jacobian row at the lanes | at most 60 cycles | 60 | 60 | 60, in every pass of the bench on RTL and both netlists | 60, in every pass of the bench on RTL and both netlists | 60, in every pass of the bench on RTL and both netlists | met |
| Iteration cycles | 1,100/LANES + 250: 1,350 at one lane, 800 at two | 1,322 | 772 | 772 | 772 | 772 | met |
| Iteration at the other lane counts (model) | 1,350, 800 and 616 at one, two and three lanes | 772 and 639 at two and three | 1,322 and 639 at one and three | as 1.1 | as 1.1 | 1,322 at one lane on the RTL with the bench (run l1); 639 at three (model) | met at one, missed at three |
| Accumulation | one word per cycle | 1.0 cycles per word | 1.0 cycles per word | 1.0 cycles per word | 1.0 cycles per word | 1.0 cycles per word | met |
| Register writes against the block's own starts | each outcome stated; a write refused or ordered, never applied in part | | | | | `make races`: five sweeps cycle by cycle at LANES 2 and 1 pass; the three bad copies of the RTL fail them | met |
| Cells | planned 140,000 (first estimate 32,000); sign-off bound 1.5 times the planned size, 210,000 | 146,807 without buffers and ties (157,010 synthesized, 184,502 placed) | 151,255 without buffers and ties (161,583 synthesized, 187,440 placed) | 145,959 without buffers and ties (155,921 synthesized, 183,083 placed) | 145,959 without buffers, ties and spares (155,921 synthesized, 188,000 placed) | 145,112 without buffers, ties and spares (154,792 synthesized, 185,836 placed); sign-off bound 210,000 | met |
| Outline | fixed at RTL freeze | 3,046.56 x 2,184.84 um, 59.2% utilized after the repairs | the same outline, 59.7% | the same outline, 59.1% | the same outline, 60.2% | the same outline, 59.9% | met |
| Static IR drop, fed at the block's TopMetal1 pins | at most 3% | 0.50% (6.0 mV) at 87.4 mW | 0.41% (4.9 mV) at 81.1 mW | 0.47% (5.7 mV) at 49.1 mW | 0.40% (4.8 mV) at 48.8 mW | 0.49% (5.8 mV) at 49.7 mW | met |
| Clock insertion at the `clk_core` registers, sign-off extraction | measured at every corner |  | reference 1.838, 1.218 and 0.861 ns | reference 2.385, 1.554 and 1.078 ns; flow extraction, late arrival: mean 2.498, 1.626 and 1.128 ns, spread 0.268, 0.195 and 0.162 ns | reference 2.248, 1.457 and 1.009 ns; flow extraction, late arrival: mean 2.359, 1.529 and 1.058 ns, spread 0.275, 0.170 and 0.129 ns | reference 2.517, 1.624 and 1.123 ns; flow extraction, late arrival: mean 2.638, 1.702 and 1.177 ns, spread 0.324, 0.181 and 0.115 ns | measured |
| Hand-off views against sign-off | clock arrival within 20 ps at each corner |  | about 0.1 ns early | reference arrival of the hand-off SDC within 6.3, 5.1 and 3.6 ps of sign-off's at slow, typical and fast | the SDC of each of three modes at each of three corners within 0.1 ps of the sign-off constraints, over every port path | the SDC of each of three modes at each of three corners within 0.1 ps of the sign-off constraints, over every port path | met |
| DRC, LVS | no marker; clean | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11 | main rules pass; LVS 11 of 11; extra rules not completed | main rules pass; LVS 11 of 11; extra rules not run | main rules met; extra rules open |
| Global routing before detailed routing | no overflow | 0 tracks first, 1 after the repairs | 2 tracks first, 1 after the repairs | 0 tracks first, 1 after the repairs | 0 tracks first, 0 after the repairs | 1 track first, 0 after the repairs | met |
| Per-stage worst slack, routed | table | +0.670 ns | +0.595 ns | +0.549 ns over 77 groups, `doc/stage_slack.rst` (generated from run r14) | +0.588 ns over 77 groups, `doc/stage_slack.rst` (generated from run r18) | +0.631 ns over 77 groups, `doc/stage_slack.rst` (generated from run r21) | made |
| Bench against the model | bit-exact | 10 of 10 runs on RTL and both netlists | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | met |
| Coverage | 90% of lines and branches | 99.3% and 98.6% | 99.3% and 98.3% | 99.3% and 98.2% | 99.3% and 98.2% | 99.3% and 98.2% | met |
| Mutants | 26 of 30 caught, 14 of 20 in control; at a release by the design bench alone | 27 of 30 (26 by the design bench), 20 of 20 | 27 of 30 (26 by the design bench), 20 of 20 (19); release bars 26 and 19 | 26 of 30 (25 by the design bench), 20 of 20 (19); at the release bars (r15), by the design bench alone, 25 of 30 | 26 of 30 (25 by the design bench), 20 of 20 (19); at the release bars (r19), by the design bench alone, 25 of 30, the same draw and survivors as r15 | 26 of 30 (25 by the design bench), 20 of 20 (19); at the release bars (r22), by the design bench alone, 25 of 30, the survivors of r15 and r19 | missed by one at the release bars |
| Spare cells | 1 to 3% of the logic cells, every site within 100 um of a group |  |  |  | 209 groups, 3,762 cells: 2.58% of 145,959 logic cells (2.00% of all standard cells), farthest site 99.62 um | 209 groups, 3,762 cells: 2.59% of 145,112 logic cells (2.02% of all standard cells), farthest site 99.62 um | met |
| Scan capture (`scan_mode` 1, `scan_en` 0), 50 ns | setup at slow, hold at fast |  |  |  | setup +7.191 ns, hold +0.078 ns, reset recovery +15.225 ns | setup +7.210 ns, hold +0.080 ns, reset recovery +14.730 ns | met |
| Grid current density, supply layers and cuts | at most the technology LEF's DC limit |  |  |  | worst 0.276 of the limit (Metal1, `VDD`, a cell pin), cuts 0.136; the first limit at 176.8 mW | worst 0.345 of the limit (Metal1, `VDD`, a cell pin), cuts 0.165; the first limit at 144.1 mW | met |
| Metal-only change (trial m1) | frozen base layers, slack and routing pass |  |  |  | stage: 5 nets routed again, no marker; sign-off `frozen` and `slack` pass, `routing` stopped unfinished | not tried; the trial patch fits the netlist of 1.3 | partly met on 1.3 |

## What is closed and what is open

Release 1.4 passes every check of the sign-off with `--record` in three
modes (r21), with the start-race mend in the RTL, the spare cells in the
netlist and the layout, and the size check at the planned 140,000 cells
(145,112 logic cells against the bound of 210,000). Every race of a
register write against the block's own starts has one stated outcome, and
the own race bench shows it at the ports, cycle by cycle, at both lane
counts. Setup (+0.665 ns), hold (+0.080 ns), power (49.7 mW), IR drop
(0.49%), the iteration of 772 cycles (1,322 at one lane), the first row at
60 cycles, one word per cycle and the outline hold against release 1.3;
the figures that moved by more than the record's 2% are explained in
`runs/022_release_1_4.rst`. Global routing ends without overflow after the
repairs, from which detailed routing starts. The hand-off views and the
integration notes (`doc/integration.rst`) come from r21's database.

The release bars of run r22 are missed in the mutant bar alone, as in
releases 1.2 and 1.3: by the design bench alone 25 of the 30 drawn mutants
are caught, and the bar is 26. Release 1.4 is therefore signed off with
`--record` (r21) but not at the release bars, and the kit's extra DRC rules
have not completed a run on it.

Open or left out, and written down:

- The release bar for mutants by the design bench alone: 25 of 30 against
  26 (r22), with the survivors of release 1.2's r15 and 1.3's r19 (the
  Stokes bank's read enable is now mutant 17).
  The survivors are the builder's valid flag without reset, the
  synthesizer's step counter on its hold arm, lane 5's Doppler-width
  exponent and the solver's conversion count without reset; each has an
  argument that no output can show it, not a proof
  (`runs/020_release_1_2.rst`, Mutant survivors and the prover's time). A
  fifth, a read enable of a Stokes bank held on, shows only at the macro
  pins, where the extra bench catches it. No case reaches them, and neither
  the design nor the draw was changed for them.
- A metal-only change of function is not supported yet. The stage takes a
  patch of connections only; a functional fix also needs its RTL change as
  a patch in `eco/`, a resynthesized reference and its own equivalence
  (`doc/design_review.rst`, SP-5). No trial has used a spare flop, whose
  clock and reset need the procedure of SP-4.
- The kit's extra DRC rules have not completed a run on release 1.3 or
  1.4. Their six decks run one core each, four at a time, and do not fit
  the memory beside a whole sign-off run; four attempts on r17's and r18's
  GDS were stopped (`runs/021_release_1_3.rst`, The kit's extra DRC rules),
  and none was started on r21's GDS. They must run on r21's GDS on an
  otherwise idle machine.
- Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply from TopMetal1 (`doc/units/floorplan.rst`); the
  current-density check finds the worst segment at 0.345 of its limit
  (r21).
  TopMetal1 and TopVia2 currents above the block's pins are the chip's.
- Signal and clock nets' current density is not checked.
- Three outcomes of the review of the start races rest on a reading of the
  RTL and have no test (`doc/design_review.rst`, RR-7 to RR-9): a frame
  cut by an early `pix_sof` and `CLEAR_FRAMES` in a `pix_sof` take,
  `SINGULAR` set in the cycle of a `CLEAR_FLAGS`, and `pix_ready` low
  before `STREAM_EN` is set after a reset and within two cycles of the
  access that clears it.
- Density is not checked and the GDS has no metal fill.
- At LANES = 3 the synthesizer's wavelength program sets the pass, so that
  configuration misses its iteration budget (639 against 616 cycles).
- The address, flag and data of a register access are held once for the
  three configuration copies, so an upset in them in the cycle of a write
  reaches all three (`doc/design_review.rst`, CG-3); the host reads back.
- The cell count (145,112 logic cells) is about 4.5 times the first estimate
  of 32,000: forward differences keep six multipliers busy, and the solver's
  FP32 systems sit in flops (`runs/001_size.rst`, `doc/plan.rst`, Size).

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`, with the spare map, the
metal-only procedure, the capture protocol, current density and the
abstract), the review tables (`doc/design_review.rst`, with the reviews of
two lanes, the clock gates, the base layers and the start races), the bit-exact model
(`model/`), the RTL (`rtl/`), the testbench (`tb/`), unit benches and own
checks (`tests/`), constraints for the three modes (`constraints/`), the
flow from synthesis to the merged GDS with the spare cells (`flow/`), the
metal-only stage (`make metal_eco`), and the hand-off views (`make views`)
with Liberty and SDC at the slow, typical and fast corners, checked against
the layout and, for each SDC, against the sign-off constraints at its
corner.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the bench (lock, design, bench, coverage, mutants), the
macro-pin check against core resets, the register-write races (writes swept
cycle by cycle across the block's own starts and between tiles at both lane
counts, then on three bad copies of the RTL, where the sweeps that each copy
breaks must fail), the flow
from synthesis to the placed
design, the floorplan check, equivalence of the netlists with the RTL, and
the early sign-off on the placed DEF. Other targets: `make synth`,
`make place`, `make global_route`, `make final` (routed block and GDS),
`make views` (LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF, GDS, SDC of each mode at each corner, and their checks),
`make signoff` (the whole sign-off, then the own checks: scan flush,
four-state reset, upset check on the netlists, per-stage slack, clock report
at the three corners, clock tree report, enable paths, spare cells, current
density), `make clock_tree`
(levels, cells, clock gates and longest branches of the tree),
`make enable_paths` (worst path into the clock gates' enables in each mode, and the check on its bad input, which must fail),
`make spares` (the spare groups of the routed block against the spares
stage, with three bad copies that must fail, and the map),
`make current_density` (the grid's supply currents of `build/signoff/full`
against the technology LEF's limits, and the limits divided by 1,000, which
must fail), `make current_density_table POWER_RUN=NAME POWER_COMMIT=COMMIT`,
`make eco_spares ECO_NET=NAME` (a net's pins and slack and the free spare
cells nearest its driver), `make metal_eco ECO=NAME` (a change in metal
alone from `tests/cases/NAME.eco` on the routed database, into
`build/NAME`), `make metal_eco_refuse` (the bad patches that the stage must
refuse),
`make power_table POWER_SIGNOFF=build/signoff/full POWER_RUN=NAME
POWER_COMMIT=COMMIT` (power by unit and register group), `make picture`,
`make figure`,
`make units` (unit benches and the own RTL benches), `make races`, `python3 -m model.make_cases` (regenerates
`tests/cases/`), `python3 -m model.synth_steps` (writes the synthesizer's
step table), `tb/run.sh` (the bench outside sign-off).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with Verilator, OpenROAD, KLayout's Python module,
Python 3 with NumPy and ImageMagick. `build/` holds every result and can be a
link to a cache folder.
