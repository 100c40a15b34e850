# Scheldt-CAL

Scheldt-CAL is the background segment calibration engine of one channel of a
14-bit, 2.52 GS/s radiation-tolerant transmit DAC. It dithers the current and
delay trims of the DAC's 63 unary MSB segments with scrambled Walsh codes,
captures the observation ADC's samples, removes the expected signal,
correlates the residual's magnitude with each trim's code in 21 correlator
lanes, and steps each trim against its gradient. The block is one flat level,
`scheldt_cal`, in sky130hd with eight SRAM macros. Releases 1.0 and 1.1 run at
78.75 MHz. Release 1.2, the 2.8 GS/s speed grade, carries release 1.1's
function in a layout of its own at 87.5 MHz, judged by the testbench with its
stimulus timed by clock edges and design events. All three are signed off.

![Routed layout of the 2.8 GS/s grade, standard cells coloured by unit, with the clk_core trunk](doc/layout_2g8.png)

## Targets and results

Release 1.0's figures are those of the closure run (commit 3883ec1), which
its release runs repeated. Release 1.1's figures, and release 1.0's clock
slew, are from the fresh-clone `make signoff` of 486ad81. The grade's figures
are from the fresh-clone `make signoff` of 58d6a46 and the own checks of the
same layout ([runs/13_grade_testbench.rst](runs/13_grade_testbench.rst), with
the layout's design in [runs/12_grade_2g8.rst](runs/12_grade_2g8.rst)).
Timing is at the slow corner (ss, 100 C, 1.60 V) unless noted. The SRAMs
have typical views only, so their paths, power and IR drop are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | 2.8 GS/s grade | Judged by |
|---|---|---|---|---|---|
| Clock, setup in func at ss | 78.75 MHz (12.698 ns) for 1.0 and 1.1, 87.5 MHz (11.428 ns) for the grade | +1.351 ns | +0.889 ns | +0.878 ns | sign-off |
| Hold, func and shift, ss and ff | 0 ns | +0.139 ns (ff) | +0.110 ns | +0.131 ns (ff) | sign-off |
| Hold at tt, func / shift and capture | 0 ns | +0.260 / +0.160 ns | +0.230 / +0.230 ns | +0.260 / +0.270 ns | own script |
| Hold by class, three modes, ss, tt and ff | 0 ns | met in all 51 class, mode and corner cells, worst +0.089 ns (scan, shift at ff) | met in all 51 class, mode and corner cells | met in all 51 class, mode and corner cells, worst +0.140 ns (scan, ff) | own script |
| Hold buffers | 8% of standard-cell area | 0.39% (371 cells, 1,834 um2) | 0.36% (371 cells, 1,834 um2) | 0.42% (442 cells, 2,165 um2) | own script |
| clk_core insertion at ss | 3.5 ns | 3.063 to 3.342 ns registers, 3.11 to 3.28 ns macro clock pins | 3.057 to 3.469 ns registers, 3.114 to 3.281 ns macro clock pins | 3.054 to 3.466 ns registers, 3.275 to 3.444 ns macro clock pins | own script |
| Skew per domain | 0.6 ns | clk_core 0.28 ns, clk_obs 0.05 ns, clk_ring 0.02 ns, three trees in shift 0.52 ns | clk_core 0.413 ns, three trees in shift 0.532 ns (clk_obs and clk_ring not recorded) | clk_core 0.412 ns, clk_obs 0.039 ns, clk_ring 0.014 ns, three trees in shift 0.562 ns | own script |
| Clock slew at the sinks, tt | 150 ps | 124.7 ps | 131.0 ps | 127.1 ps | sign-off |
| Starting utilization | 46%, 1.6:1 | 46.00% at 1.584:1 (47.85% routed) | release 1.0's floorplan (48.69% routed) | 46.00% at 1.616:1 (47.86% routed) | own script, CI check |
| Outline | 5,360,000 um2 for 1.0 and 1.1, 5,460,000 um2 for the grade | 5,350,700 um2 (2,871.78 x 1,863.2 um) | release 1.0's, held by the frozen check | 5,448,407 um2 (2,924.22 x 1,863.2 um), limit 5,460,000 um2 | sign-off |
| SRAM input slew | 0.5 ns | 0.37 ns at ss, 0.15 ns at ff | met (no own figure recorded) | 0.36 ns at ss, 0.15 ns at ff | sign-off (limit), own script (figure) |
| Gray pointer bit spread | half a clk_obs period (6.349 ns at 78.75 MHz, 5.714 ns at 87.5 MHz) | 0.90 ns at ss, 0.26 ns at ff | 0.89 ns at ss, 0.26 ns at ff | 1.17 ns at ss, 0.37 ns at ff (limit 5.714 ns) | own script |
| Port budgets, slew, capacitance | specification's limits | met | met | met | sign-off |
| Static IR drop per rail | 3% | 0.037% VGND, 0.036% VPWR | 0.037% worst rail (0.67 mV) | 0.042% VGND (0.75 mV), 0.039% VPWR | sign-off |
| Power, sustained workload | none | 111.2 mW (SRAMs 53.7 mW) | 117.4 mW | 126.4 mW at 87.5 MHz (SRAMs 56.9 mW) | sign-off |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| Block period | 1,536 cycles | 1,536 cycles | 1,536 cycles | 1,536 cycles | sign-off (bench) |
| Trim update after the last pass | 140 cycles | 133 cycles | 133 cycles | 133 cycles | sign-off (bench) |
| Coverage | 90% of lines and branches | 100% of lines and branches, one unreachable arm excluded | 100% of lines and branches, the same arm excluded | 100% of lines and branches, the same arm excluded | sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 17 of 20 (85%) | 29 of 30 (96.7%), 17 of 20 (85%) | 29 of 30 (96.7%), 18 of 20 (90%) | sign-off |
| Logic cells | about 36,000 planned | 32,728 synthesized, 8,263 registers | 36,194 synthesized | 36,894 synthesized, 9,004 registers | sign-off |
| Scan chains | 8, one clock each | chains 0 to 4 of 1,266 cells, 5 of 1,267, 6 of 432, 7 of 234, all shift clean | 8 chains of 9,004 scan cells, all shift clean | chains 0 and 3 of 1,389 cells, 1, 2, 4 and 5 of 1,390, 6 of 432, 7 of 234, all shift clean | own script |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | none unknown, patched RTL and netlist | none unknown, patched RTL and netlist | own script |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, insertion | all written and read back clean | all written, 116 view checks pass | all written, 116 view checks pass | own script |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and 30 in its `--release` run | sign-off |

## Releases

Release 1.0 is commit 0a4881c, with the layout of the closure run (3883ec1,
DEF md5 aeaa93e3). It is signed off by `make signoff` from a fresh clone
(SIGNOFF PASS, 29 checks) and a `--release` run on that layout (SIGNOFF PASS,
30 checks), recorded in [runs/09_release.rst](runs/09_release.rst).

Release 1.1 is commit 486ad81, which adds the update gate as a functional ECO
on release 1.0's routed database (DEF md5 e418c8fe9b168fa05b42f938d1c2c9ed).
It is signed off by `make signoff SIGNOFF_FLAGS=--record` from a fresh clone
(SIGNOFF PASS for release 1.0, 29 checks, and for the ECO, 30 checks) and a `--release` run on the
ECO layout (SIGNOFF PASS, 31 checks), recorded in
[runs/11_release_1_1.rst](runs/11_release_1_1.rst).

Release 1.2 is commit 58d6a46, the 2.8 GS/s grade: release 1.1's RTL with the
update gate's patch, synthesized and laid out anew with clk_core and clk_obs
at 87.5 MHz (11.428 ns, routed DEF md5 2b409ca0, unchanged since run 12). Its
testbench is release 1.1's with a patch of the grade's own
(`grade/testbench_timing.patch`) that times the stimulus by clock edges and
design events and changes no check (its final version is commit c6a4cca;
the commits up to 58d6a46 change only documents). Its sign-off configuration is
`signoff/scheldt_cal_2g8.toml` and it builds in `build/2g8/`. It is signed off
by `make signoff SIGNOFF_FLAGS=--record` from a fresh clone (SIGNOFF PASS for
release 1.0, 29 checks, for the ECO, 30 checks, and for the grade, 29 checks)
and a `--release` run on the grade's layout (SIGNOFF PASS, 30 checks),
recorded in [runs/13_grade_testbench.rst](runs/13_grade_testbench.rst).

The release notes, with what each release closed, are in
[doc/releases.rst](doc/releases.rst).

## Open items

For the grade:

- The `workload` run's convergence checks pass on where the capture windows
  fall in the traffic loop, not on a margin. Of twelve power-up release
  cycles, four fail at both periods (delay error up to 3.292 against
  3.094 LSB, and two also the current check), and release 1.0 fails one of
  them. The checks sample a still falling, noisy error at 120 updates, and
  the update gate slows the delay convergence by about 0.14 LSB there. The
  limits are unchanged. `latency` seed 2 passes its current check by
  0.005 LSB.
- The testbench patch was reviewed seven times, and each of the eight
  weaker checks that the first six reviews found was restored. The last
  review found one band still weaker at 87.5 MHz, open: in the `gate` run a
  model that samples `UPDATE_GATE` 316 to 336 cycles after the replay start
  passes, which the released testbench catches at 78.75 MHz, because the
  first two boundary writes follow the update by one ring frame, which is
  longer in core cycles at 87.5 MHz.
- The released core-reset case of the `resets` run lands after the update
  that its comment says it cuts, at both periods, as it did at 78.75 MHz.
- The skew across the three trees in shift is 0.562 ns against 0.6 ns, and
  the register insertion ends 34 ps under the 3.5 ns limit.

These stand for release 1.1, and for the grade where they apply. Each is
described in [doc/releases.rst](doc/releases.rst) under the release that left
it open, with the runs that give its figure.

- Three model targets of the update gate are missed: the delay trims' walk
  (0.46 to 0.65 ps against 0.20 ps), seed 9's convergence (+16%) and its
  traffic error (0.313 against 0.307 LSB). A delay gate would stop the slow
  convergence of those trims, and the gate holds seed 9's common current
  error in segments 0 to 9 (-1.08 LSB), which release 1.0 corrected.
- The ECO balances its new clock leaves on the placement estimate and does
  not correct them on the routed parasitics. The routed margins are 0.031 ns
  to the insertion limit and 0.068 ns to the skew limit across the three
  trees in shift.
- Four mutants survive although both mutant bars are met (29 of 30 and 17 of
  20). They change nothing that the specification defines at the ports and
  registers, or only the cycle timing of overflow reports, which it leaves
  open.
- The testbench's convergence check uses plant errors 8 times (current) and
  4 times (delay) the reference model's, so that it converges within its
  time. The bit-exact comparison of every trim word does not depend on them.
- clk_obs insertion is 1.45 ns (mean, ss) where the specification asks for
  about 1.0 ns. Hold at the obs inputs is met with +0.75 ns at the top level.
- The kit's scan flip-flops check hold on D and SCD in every mode, so
  `shift` and `capture` time the same paths, and `func` the SCD hops too.
  That is pessimistic and costs a few hold buffers, and no exception
  separates them.
- The sign-off command does not check metal density, treats the SRAMs as
  black boxes in DRC and LVS, and holds the clock trunk's non-default-rule
  nets to the LEF's spacing.
- The split of the 3% IR budget (1.5% to the block, 1.5% to the top level)
  is a proposal, and the hand-off views have not been used in a top-level
  run.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst). The integration notes
are [doc/integration.rst](doc/integration.rst), and the run records are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test; the sign-off command's `lock`, `design`,
`bench`, `mutants` and `coverage` checks on release 1.0 and on release 1.1's
patched copy, and `design` and `bench` on the grade's copy; for release 1.0
and the grade, synthesis, the layout flow through global placement with the
floorplan and scan check, equivalence of the placed netlist with the RTL and
the early sign-off run; and the equivalence of release 1.1's synthesized
netlist with its RTL. It ends with a line `N passed, N failed`, in about
23 minutes beside a sign-off run, about 17 on an idle machine.

The whole build and sign-off of all three designs, from a clean checkout
(about three and a half hours):

    make signoff

Release 1.0's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC and the
clock insertion), each read back and checked, in `build/handoff/`
(`make eco-handoff` and `make grade-handoff` write those of release 1.1 and
of the grade):

    make handoff

The flow's stages and every other make target are listed in
[doc/flow.rst](doc/flow.rst).

`build/` should be a link to a folder with room for a few GB (the flow's
databases and the sign-off reports).

The project needs the tools of the chip machine: the sign-off command
`signoff` (version 1.6d), which is the project's sign-off and is used as it
is, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout (with its Python
module), Verilator and Python 3 with NumPy, and the sky130A kit
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the DAC plant and the OFDM traffic |
| `tests/` | generated test inputs (`tests/cases/`) and the own simulation benches |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | the layout scripts, one per stage, the hand-off, and the ECO stage of release 1.1 (`flow/eco/`) |
| `scripts/` | own checks, measurement and picture scripts |
| `tools/` | tool commands, the synthesis script, versions |
| `eco/` | the release 1.1 change as a patch of release 1.0's sources |
| `grade/` | the grade's testbench patch, applied after the update gate's |
| `grade.mk` | the 2.8 GS/s grade's make include |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, model study, integration notes, release notes, pictures |
| `runs/` | run table and run records |
