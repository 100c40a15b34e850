# Scheldt-CAL

Scheldt-CAL is the background segment calibration engine of one channel of a
14-bit, 2.52 GS/s radiation-tolerant transmit DAC. It dithers the current and
delay trims of the DAC's 63 unary MSB segments with scrambled Walsh codes,
captures the observation ADC's samples, removes the expected signal,
correlates the residual's magnitude with each trim's code in 21 correlator
lanes, and steps each trim against its gradient. The block is one flat level,
`scheldt_cal`, in sky130hd with eight SRAM macros. Releases 1.0 and 1.1 run at
78.75 MHz. Release 1.2, the 2.8 GS/s speed grade, carries release 1.1's
function in a layout of its own at 87.5 MHz. Release 1.3 is a clock ECO on
the routed layouts of releases 1.1 and 1.2. Release 1.4 mends three RTL
faults by a functional ECO on the two release 1.3 layouts, and its two
layouts are the ones delivered. Releases 1.0 to 1.4 are signed off.

![Routed layout of the 2.8 GS/s grade, standard cells coloured by unit, with the clk_core trunk](doc/layout_2g8.png)

## Targets and results

Release 1.0's figures are those of the closure run (commit 3883ec1), which
its release runs repeated, with its clock slew from the fresh-clone
`make signoff` of 486ad81. Release 1.4's figures are from the fresh-clone
`make signoff` of 5ed024f and the own checks of the same layouts
([runs/15_interlock_reset.rst](runs/15_interlock_reset.rst)). Releases 1.1 to
1.3, the bases of release 1.4, are given in
[doc/releases.rst](doc/releases.rst).
Timing is at the slow corner (ss, 100 C, 1.60 V) unless noted. The SRAMs
have typical views only, so their paths, power and IR drop are estimates.

| Target | Limit | Release 1.0 | Release 1.4, 78.75 MHz | Release 1.4, grade | Judged by |
|---|---|---|---|---|---|
| Clock, setup in func at ss | 78.75 MHz (12.698 ns), 87.5 MHz (11.428 ns) for the grade | +1.351 ns | +0.894 ns | +0.866 ns | sign-off |
| Hold, func and shift, ss and ff | 0 ns | +0.139 ns (ff) | +0.110 ns (ff) | +0.124 ns (ff) | sign-off |
| Hold at tt, func / shift and capture | 0 ns | +0.260 / +0.160 ns | +0.240 / +0.240 ns | +0.260 / +0.260 ns | own script |
| Hold by class, three modes, ss, tt and ff | 0 ns | met in all 51 class, mode and corner cells, worst +0.089 ns (scan, shift at ff) | met in all 51 cells | met in all 51 cells | own script |
| Hold buffers | 8% of standard-cell area | 0.39% (371 cells, 1,834 um2) | 0.42% (420 cells, 2,137 um2) | 0.47% (475 cells, 2,415 um2) | own script |
| clk_core insertion at ss | 3.5 ns | 3.063 to 3.342 ns registers, 3.11 to 3.28 ns macro clock pins | 2.936 to 3.349 ns registers, 2.993 to 3.153 ns macro clock pins | 2.932 to 3.338 ns registers, 3.147 to 3.317 ns macro clock pins | own script |
| Skew per domain, ss | 0.6 ns | clk_core 0.28 ns, clk_obs 0.05 ns, clk_ring 0.02 ns, three trees in shift 0.52 ns | clk_core 0.414 ns, clk_obs 0.044 ns, clk_ring 0.018 ns, three trees in shift 0.414 ns | clk_core 0.406 ns, clk_obs 0.044 ns, clk_ring 0.014 ns, three trees in shift 0.406 ns | own script |
| Clock slew at the sinks, tt | 150 ps | 124.7 ps | 131.0 ps | 127.1 ps | sign-off |
| Starting utilization | 46%, 1.6:1 | 46.00% at 1.584:1 (47.85% routed) | release 1.0's floorplan (48.70% routed) | 46.00% at 1.616:1 (47.87% routed) | own script, CI check |
| Outline | 5,360,000 um2, 5,460,000 um2 for the grade | 5,350,700 um2 (2,871.78 x 1,863.2 um) | release 1.0's, held by the frozen check | 5,448,407 um2 (2,924.22 x 1,863.2 um) | sign-off |
| SRAM input slew | 0.5 ns | 0.37 ns at ss, 0.15 ns at ff | met (no own figure) | met (no own figure) | sign-off (limit), own script (figure) |
| Gray pointer bit spread | half a clk_obs period (6.349 ns, 5.714 ns for the grade) | 0.90 ns at ss, 0.26 ns at ff | 0.90 ns at ss, 0.26 ns at ff | 0.92 ns at ss, 0.26 ns at ff | own script |
| Port budgets, slew, capacitance | specification's limits | met | met | met | sign-off |
| Static IR drop per rail | 3% | 0.037% VGND, 0.036% VPWR | 0.037% worst rail (0.67 mV) | 0.042% worst rail (0.76 mV) | sign-off |
| Power, sustained workload | none | 111.2 mW (SRAMs 53.7 mW) | 117.5 mW (SRAMs 53.7 mW, clock network 20.7 mW) | 126.5 mW at 87.5 MHz (SRAMs 56.9 mW, clock network 21.9 mW) | sign-off |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| Block period | 1,536 cycles | 1,536 cycles | 1,536 cycles | 1,536 cycles | sign-off (bench) |
| Trim update after the last pass | 140 cycles | 133 cycles | 133 cycles | 133 cycles | sign-off (bench) |
| Coverage | 90% of lines and branches | 100% of lines and branches, one unreachable arm excluded | 100% of lines and branches, the same arm excluded | 100% of lines and branches, the same arm excluded | sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 17 of 20 (85%) | 29 of 30 (96.7%), 18 of 20 (90%) | 29 of 30 (96.7%), 18 of 20 (90%) | sign-off |
| Synthesized cells | about 36,000 planned | 32,728 | 36,329 | 37,023 | sign-off |
| Scan chains | 8, one clock each | chains 0 to 4 of 1,266 cells, 5 of 1,267, 6 of 432, 7 of 234, all shift clean | chains 0 to 5 of 1,266, 1,286, 1,498, 1,561, 1,441 and 1,286 cells, 6 of 432, 7 of 234, all shift clean | chains 0 and 3 of 1,389 cells, 1, 2, 4 and 5 of 1,390, 6 of 432, 7 of 234, all shift clean | own script |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | none unknown, patched RTL and netlist | none unknown, patched RTL and netlist | own script |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, insertion | all written and read back clean | all written, every view check passes | all written, every view check passes | own script |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and 31 in its `--release` run | SIGNOFF PASS, 30 checks, and 31 in its `--release` run | sign-off |

## Releases

A release is a commit whose fresh clone rebuilds its layout and passes the
whole sign-off run. What each release closed and left open is described in
[doc/releases.rst](doc/releases.rst).

### Release 1.0

Release 1.0 is commit 0a4881c, with the layout of the closure run (commit
3883ec1, DEF md5 aeaa93e3). It passed `make signoff` from a fresh clone
(SIGNOFF PASS, 29 checks) and a `--release` run on that layout (SIGNOFF PASS,
30 checks), both recorded in [runs/09_release.rst](runs/09_release.rst).

### Release 1.1

Release 1.1 is commit 486ad81. It adds the update gate as a functional ECO on
release 1.0's routed database, and the ECO layout's DEF has md5
e418c8fe9b168fa05b42f938d1c2c9ed. A fresh-clone
`make signoff SIGNOFF_FLAGS=--record` passed for release 1.0 (29 checks) and
for the ECO (30 checks), and a `--release` run on the ECO layout passed with
31 checks. Both are recorded in
[runs/11_release_1_1.rst](runs/11_release_1_1.rst).

### Release 1.2

Release 1.2 is commit 58d6a46, the 2.8 GS/s grade. It is release 1.1's RTL
with the update gate's patch, synthesized and laid out anew with clk_core and
clk_obs at 87.5 MHz (11.428 ns). Its routed DEF (md5 2b409ca0) has not changed
since run 12. The testbench is release 1.1's with the grade's patch
`grade/testbench_timing.patch`, which times the stimulus by clock edges and
design events and changes no check. The patch was last changed in commit
c6a4cca, and the commits from there to 58d6a46 change only documents. A
fresh-clone `make signoff SIGNOFF_FLAGS=--record` passed for release 1.0
(29 checks), the ECO (30 checks) and the grade (29 checks), and a `--release`
run on the grade's layout passed with 30 checks. Both are recorded in
[runs/13_grade_testbench.rst](runs/13_grade_testbench.rst).

### Release 1.3

Release 1.3 is commit 5d4b7cb, a clock ECO on the routed layouts of releases
1.1 and 1.2, which `make` still builds byte for byte as its bases. One
scripted stage on each routed database adds a second clk_core root buffer,
which makes every clk_core sink 0.12 to 0.16 ns earlier, gives the second
clk_scan delay stage a shorter cell and puts a buffer ahead of the ring
mux's scan input, so that the three trees in shift keep together. Each
layout has its own sign-off configuration with the locked limits of its
clock, a frozen table against its base DEF and goals for what the ECO may
change. A fresh-clone `make signoff SIGNOFF_FLAGS=--record` of 5d4b7cb
passed for release 1.0 (29 checks) and for both release 1.3 layouts (DEF md5
46d6fffc at 78.75 MHz, 8c497d9f for the grade), and a `--release` run on each
release 1.3 layout, each with its own output folder, passed with 31 checks,
`record` among them (17 of 17). Releases 1.1 and 1.2 are built in that run
as the bases but not judged again, because their layouts (e418c8fe,
2b409ca0) and configurations are unchanged since their own sign-off. The
record is [runs/14_clock_eco.rst](runs/14_clock_eco.rst).

### Release 1.4

Release 1.4 is commit 5ed024f, a functional ECO on the two routed layouts of
release 1.3, which `make` still builds byte for byte as its bases. It mends
three faults of release 1.1's RTL: interlock 2 counted its 256 cycles from
two cycles after the last trim transfer and could let a capture start three
cycles after it, the observation FIFO wrote a word while its write side was
held in reset, and the ring side of the command crossing could rewrite its
command word during a ring reset. The RTL and test change is one patch,
`eco/interlock_reset_writes.patch`, applied to a copy after the earlier
patches, and release 1.1's ECO stages carry it into each routed database.
Each layout has its own sign-off configuration with the locked limits of its
clock, a frozen table against its base DEF and goals for what the ECO may
change. A fresh-clone `make signoff SIGNOFF_FLAGS=--record` of 5ed024f passed
for release 1.0 (29 checks) and for both release 1.4 layouts (30 checks each,
DEF md5 2101cd7d at 78.75 MHz, 4a109b88 for the grade) in 102 minutes.
A `--release` run on each release 1.4 layout, each with its own output
folder, passed with 31 checks, `record` among them (17 of 17). Releases 1.1 to 1.3 are built in that run as the bases but not
judged again, because their layouts (e418c8fe, 2b409ca0, 46d6fffc, 8c497d9f)
and configurations are unchanged since their own sign-off. The record is
[runs/15_interlock_reset.rst](runs/15_interlock_reset.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the sign-off command's `lock`, `design`,
`bench`, `mutants` and `coverage` checks on release 1.0 and on release 1.4's
78.75 MHz copy, and `design` and `bench` on release 1.4's grade copy. For
release 1.0 and the grade it also runs synthesis, the layout flow through
global placement with the floorplan and scan check, the equivalence of the
placed netlist with the RTL and the early sign-off run. Release 1.4's
synthesized netlist is proven equal to its RTL, and the release 1.3 and 1.4
configurations are read and validated. The command ends with a line
`N passed, N failed`, after about 15 minutes beside a sign-off run.

The whole build of releases 1.0 to 1.4 from a clean checkout, with the
sign-off runs of release 1.0 and of both release 1.4 layouts (102 minutes on
the build machine):

    make signoff

Release 1.0's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the
clock insertion), each read back and checked, in `build/handoff/`.
`make r14-eco-handoff` and `make r14-2g8-handoff` write those of the two
delivered release 1.4 layouts in `build/r14/eco/handoff/` and
`build/r14/2g8/handoff/`:

    make handoff

The flow's stages, its scripts and every other make target are described in
[doc/flow.rst](doc/flow.rst). `build/` should be a link to a folder with room
for a few GB (the flow's databases and the sign-off reports).

## Tools

The project needs the tools of the chip machine and the sky130A kit
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`:

- the sign-off command `signoff` (version 1.6d), which is the project's
  sign-off and is used as it is
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with the step that each one runs
- OpenROAD, KLayout (with its Python module), Verilator and Python 3 with
  NumPy

## Open items

Each item is described under the release that left it open, with the runs
that give its figure. Those of releases 1.0 and 1.1 stand for the later
releases where they apply.

- The mend of the ring command word has no test: its fault needs a command held longer than one frame, which the interface rules out ([doc/releases.rst](doc/releases.rst), Release 1.4, Open).
- The testbench builds only the 21-lane design, so the interlock and observation reset cases have not been run at 16 lanes ([doc/releases.rst](doc/releases.rst), Release 1.4, Open).
- The `workload` convergence checks depend on where the capture windows fall, and 4 of 12 placements fail at both periods ([doc/releases.rst](doc/releases.rst), Release 1.2, Open).
- At 87.5 MHz the grade's testbench is weaker than the released one in one band of `UPDATE_GATE` timing in the `gate` run ([doc/releases.rst](doc/releases.rst), Release 1.2, Open).
- The released core-reset case of the `resets` run lands after the update that it is meant to cut ([doc/releases.rst](doc/releases.rst), Release 1.2, Open).
- `latency` seed 2 passes its current check by 0.005 LSB ([doc/releases.rst](doc/releases.rst), Release 1.2, Open).
- Three model targets of the update gate are missed, on the delay trims' walk and on seed 9 ([doc/releases.rst](doc/releases.rst), Release 1.1, Open).
- The update gate's clock twins in the 78.75 MHz layout stay about 0.12 ns later than their gate's own registers; no fix on the routed parasitics made them earlier ([doc/releases.rst](doc/releases.rst), Release 1.3, Open).
- Four mutants survive although both mutant bars are met ([doc/releases.rst](doc/releases.rst), Release 1.1, Open).
- The testbench's convergence check uses plant errors larger than the reference model's ([doc/releases.rst](doc/releases.rst), Release 1.0, Open).
- clk_obs insertion stays 1.41 to 1.45 ns from the pin at ss; the plan's figure of 1.0 ns is corrected, since a shallower tree broke the clock slew limit ([doc/releases.rst](doc/releases.rst), Release 1.3, Open).
- The kit's scan flip-flops check hold on D and SCD in every mode, which is pessimistic ([doc/releases.rst](doc/releases.rst), Release 1.0, Open).
- The sign-off command does not check metal density, treats the SRAMs as black boxes in DRC and LVS, and checks the clock trunk's nets to the LEF's spacing ([doc/releases.rst](doc/releases.rst), Release 1.0, Open).
- The split of the IR budget with the top level is a proposal, and the hand-off views have not been used in a top-level run ([doc/releases.rst](doc/releases.rst), Release 1.0, Open).

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst). The integration notes
are [doc/integration.rst](doc/integration.rst), and the run records are in
[runs/](runs/README.rst).
