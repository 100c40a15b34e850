# Scheldt-CAL

Scheldt-CAL is the background segment calibration engine of one channel of a
14-bit, 2.52 GS/s radiation-tolerant transmit DAC. It dithers the current and
delay trims of the DAC's 63 unary MSB segments with scrambled Walsh codes,
captures the observation ADC's samples, removes the expected signal,
correlates the residual's magnitude with each trim's code in 21 correlator
lanes, and steps each trim against its gradient. The block is one flat level,
`scheldt_cal`, in sky130hd at 78.75 MHz with eight SRAM macros.

![Routed layout, standard cells coloured by unit, with the clk_core trunk](doc/layout.png)

## Targets and results

Measured on the layout of commit 3883ec1, built by `make signoff` from a
fresh clone with an empty build folder (the closure run,
[runs/07_closure.rst](runs/07_closure.rst)). Sign-off figures are from that
run's whole sign-off run, which ended SIGNOFF PASS; own figures are from
`make check-routed`, `make sim-checks` and `make handoff` in the same run.
Timing is at the slow corner (ss, 100 C, 1.60 V) unless noted. The SRAMs
have typical views only, so their paths, power and IR drop are estimates.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| Clock | 78.75 MHz (12.698 ns) | setup slack +1.35 ns, func at ss | sign-off |
| Hold, func and shift, ss and ff | 0 ns | +0.139 ns worst (ff) | sign-off |
| Hold at tt, func, shift and capture | 0 ns | +0.260 ns func, +0.160 ns shift and capture | own script |
| Hold by class, three modes, ss, tt and ff | 0 ns | met in all 51 class, mode and corner cells; worst +0.089 ns (scan, shift at ff) | own script |
| Hold buffers | 8% of standard-cell area | 0.39% (371 cells, 1,834 um2) | own script |
| clk_core insertion at ss | 3.5 ns | 3.06 to 3.34 ns registers, 3.11 to 3.28 ns macro clock pins | own script |
| Skew per domain | 0.6 ns | clk_core 0.28, clk_obs 0.05, clk_ring 0.02 ns; three trees in shift 0.52 ns | own script |
| Starting utilization | 46%, 1.6:1 | 46.00% at 1.584:1 (47.85% routed) | own script, CI check |
| Outline | 5,360,000 um2 | 5,350,700 um2 (2,871.78 x 1,863.2 um) | sign-off |
| SRAM input slew | 0.5 ns | 0.37 ns at ss, 0.15 ns at ff | sign-off (limit), own script (figure) |
| Gray pointer bit spread | 6.349 ns | 0.90 ns at ss, 0.26 ns at ff | own script |
| Port budgets, slew, capacitance | specification's limits | met | sign-off |
| Static IR drop per rail | 3% | 0.037% VGND, 0.036% VPWR, fed at the met5 supply pins | sign-off |
| Power, sustained workload | | 111.2 mW (SRAMs 53.7 mW) | sign-off |
| DRC, LVS | clean | clean | sign-off |
| Block period | 1,536 cycles | 1,536 cycles | sign-off (bench) |
| Trim update after the last pass | 140 cycles | 133 cycles | sign-off (bench) |
| Coverage | 90% of lines and branches | 100% of lines and branches (the configuration excludes one source line, the unreachable hold arm of `cal_registers`, which counts as two points, its line and its branch) | sign-off |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 17 of 20 (85%) | sign-off |
| Logic cells | about 36,000 planned | 32,728 synthesized, 8,263 registers | sign-off |
| Scan chains | 8, one clock each | chains 0 to 4 of 1,266 cells, 5 of 1,267, 6 of 432, 7 of 234, all shift clean | own script |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | own script |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, insertion | all written and read back clean (`make handoff`) | own script |

## Exit criteria

- **Sign-off passes.** The closure run's whole sign-off run ended SIGNOFF
  PASS: 28 checks passed; `lock` had no locked copy to compare in the fresh
  clone (it passes in the working checkout), and `frozen`, `rebuilt`,
  `levels`, `faults` and `record` (which wrote the figures) had nothing to
  judge. No item is pending, so there is no `signoff/pending` file.
- **Hold at tt and the hold-buffer share, from the project's own scripts.**
  `make check-routed` on the routed design: hold at tt +0.260 ns in `func`,
  +0.160 ns in `shift` and `capture`; hold met in every class, mode and
  corner ([runs/08_hold_classes.rst](runs/08_hold_classes.rst)); hold buffers
  0.39% of the standard-cell area against 8%. Each script failed as it should
  on a bad input (`make check-routed-bad-input`).
- **Hand-off.** `make handoff` writes GDS, LEF, Liberty and SPEF for ss, tt
  and ff, the netlist, the constraints of `func`, `shift` and `capture`, and
  the measured clk_core insertion (`clock_insertion.txt`), and reads each view
  back in a session of its own
  ([runs/06_handoff.rst](runs/06_handoff.rst)). The integration notes are
  [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is commit 0a4881c. Its RTL, constraints and flow are those of
the closure run (commit 3883ec1, [runs/07_closure.rst](runs/07_closure.rst)),
and the layout is the same, byte for byte in the DEF. It is signed off by two
runs, recorded in [runs/09_release.rst](runs/09_release.rst):

- `make signoff` on 0a4881c from a fresh clone with an empty build folder:
  SIGNOFF PASS, 29 checks passed, with the `record` check's 17 figures
  within 2% of the closure run's (all equal), and every own check passing.
- `signoff run signoff/scheldt_cal.toml --release` on that run's layout, from
  the working checkout of 0a4881c: SIGNOFF PASS, 30 checks passed, `lock`
  and `record` among them, with nothing open.

Closed: the specification's limits at RTL freeze (1,536 cycles a block, the
outline), every SRAM input held to 0.5 ns of slew, the Gray pointers bounded
to half a period with their bit spread measured, the scan capture cycle
constrained, repaired and checked for hold, the hold analysis by class, the
hand-off views with a check of each, the integration notes, and a fault of
the FIFO's overflow flag across a core reset, found by a new test and fixed
in the RTL.

Open, with their figures and causes:

- Five mutants survive although both mutant bars are met: 24, 29 (all
  modules), 90 and 99 (control) change nothing at the ports and registers
  that the specification defines, and 95 (control) changes only the cycle
  timing of overflow reports, which the specification leaves open
  ([runs/05_mutants.rst](runs/05_mutants.rst)).
- In the reference model's long runs the trims of the segments that switch
  least (0 to 9 and 53 to 62) walk at random, by up to 1.0 LSB in 27,000
  blocks, because their gradients are mostly noise. Release 1.0 has no leak
  and no update gate; release 1.1, below, adds the gate.
- The testbench's convergence check uses plant errors 8 times (current) and 4
  times (delay) the reference model's, so that it converges within its time;
  the bit-exact comparison of every trim word does not depend on them.
- clk_obs insertion is 1.45 ns (mean, ss) where the plan asked for about
  1.0 ns; hold at the obs inputs is met with +0.75 ns at the top level.
- The kit's scan flip-flops check hold on D and SCD in every mode, so
  `shift` and `capture` time the same paths, and `func` the SCD hops too.
  That is pessimistic and costs a few hold buffers; no exception separates
  them.
- The sign-off command does not check metal density, treats the SRAMs as
  black boxes in DRC and LVS, and holds the clock trunk's non-default-rule
  nets to the LEF's spacing rather than to the rule's. Timing, power and IR drop through the SRAMs
  rest on their typical views and are estimates.
- The split of the 3% IR budget between this block and the top level
  (1.5% each, [doc/integration.rst](doc/integration.rst)) is a proposal, and
  the hand-off views have not been used in a top-level run.
- In a fresh clone the sign-off command's `lock` check has no locked copy of
  the limits to compare and reports N/A; in the working checkout it passes.

## Release 1.1

Release 1.1 is commit 486ad81. It adds an update gate, so that a trim whose
segment was on, or off, at nearly every instant of a block is not stepped in
that block. It is built as a functional ECO on release 1.0's routed layout:
the RTL, testbench, reference model, cases and specification change by the
patch `eco/update_gate.patch`, which make applies to a copy in
`build/eco/src`, and the layout change is the scripted stage in `flow/eco/`
on release 1.0's routed database (`make eco-route`). Release 1.0's sources
are unchanged and still rebuild its layout (DEF md5 aeaa93e3).

![ECO layout: release 1.0 cells grey, cells added by the change red, clock buffers and gate copies added blue](doc/eco_layout.png)

It is signed off by two runs, recorded in
[runs/11_release_1_1.rst](runs/11_release_1_1.rst):

- `make signoff SIGNOFF_FLAGS=--record` on 486ad81 from a fresh clone with an
  empty build folder (119 minutes): SIGNOFF PASS for release 1.0 (29 checks)
  and for the ECO (30 checks, `frozen` and `goals` among them), with every
  own check passing on both routed designs and the ECO layout's netlist
  proven equal to the patch's synthesis, register by register.
- `signoff run signoff/scheldt_cal_eco.toml --release` on that run's ECO
  layout, with its own output folder: SIGNOFF PASS, 31 checks passed, `lock` and `record` among them, with nothing open.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Walk of current trims, segments 0 to 9 and 53 to 62, 27,000 blocks (model) | 0.72 to 0.84 LSB | 0.05 to 0.06 LSB (target 0.25) |
| Delay trims of those segments (model) | 0.53 to 0.63 ps | 0.46 to 0.65 ps (target 0.20, missed) |
| Traffic error, seeds 7, 8, 9 (model) | 0.296, 0.305, 0.307 LSB | 0.294, 0.305, 0.313 LSB (seed 9 missed) |
| Synthesized cells (sign-off) | 32,728 | 36,194 |
| Cells added, removed, resized, moved; nets rerouted (sign-off goals) | | 4,079, 303, 0, 0; 8,148 (all goals met) |
| Setup slack, func at ss (sign-off) | +1.351 ns | +0.889 ns |
| Hold slack, worst at ss and ff (sign-off) | +0.139 ns | +0.110 ns |
| Hold at tt (own script) | +0.260 ns func, +0.160 ns shift and capture | +0.230 ns in all three modes |
| Hold buffers (own script) | 0.39% | 0.36% |
| clk_core insertion at ss, registers (own script) | 3.06 to 3.34 ns | 3.06 to 3.47 ns |
| Skew, three trees in shift (own script) | 0.52 ns | 0.53 ns |
| Clock slew at the sinks, tt (sign-off, 150 ps) | 124.7 ps | 131.0 ps |
| Power, sustained workload (sign-off) | 111.2 mW | 117.4 mW |
| Static IR drop, worst rail (sign-off) | 0.037% | 0.037% |
| DRC, LVS (sign-off) | clean | clean |
| Bench, coverage, mutants (sign-off) | pass | pass: 100% lines and branches, 29 of 30 and 17 of 20 |
| Scan shift, reset simulation (own) | pass | pass (8 chains, 9,004 cells) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS |

Figures of both releases are from the fresh clone's `make signoff` of
486ad81; the model figures from the patched model study.

Closed: the update gate, chosen with the reference model (dead band and leak
rejected with figures); the patched bench, bit-exact against the patched
model, with a held and a stepped trim, the release 1.0 setting, a ring write
during an update and each reset in mid-update; mutants on the changed
modules; the ECO as a scripted stage that takes the changed cones in by
register name, sweeps dead gates, places with the rest locked, gives the new
registers clock twins sized on the placement estimate, repairs, routes
incrementally and writes GDS; the layout's netlist proven equal to the
patch's synthesis and that to the patched RTL; the `[frozen]` table and the
change goals; the clock slew, insertion and skew, hold at tt and by class,
the hold-buffer share, utilization, the Gray pointer spread, scan shift and
the reset simulation on the ECO layout; the ECO's hand-off views, each read
back; both releases signed off by one `make signoff` from a fresh clone.

Open, with their figures and causes:

- Three model targets are missed: the delay trims' walk (0.46 to 0.65 ps
  against 0.20), seed 9's convergence (+16%) and its traffic error (0.313
  against 0.307 LSB), with their causes in
  [runs/10_update_gate.rst](runs/10_update_gate.rst).
- The ECO stage balances the new clock leaves on the placement estimate and
  does not correct them on the routed parasitics; the routed margins are
  0.031 ns to the insertion limit and 0.068 ns to the skew limit across the
  three trees in shift.
- Release 1.0's open items above stand for release 1.1 too.

## Documents

The specification is [doc/plan.rst](doc/plan.rst) with the ports and
registers in [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst), the reference model's study
[doc/model.rst](doc/model.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The clock trunk as built is drawn
in [doc/clock_trunk.png](doc/clock_trunk.png). Run records are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the sign-off command's `lock`, `design`,
`bench`, `mutants` and `coverage` checks, synthesis and the layout flow
through global placement with the floorplan and scan check (and that check on
a bad input), equivalence of the placed netlist with the RTL, the early
sign-off run on the placed design, and for release 1.1 the same function
group on the patched copy and the equivalence of the patch's synthesized
netlist with the patched RTL. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make route` | the flow from synthesis to the routed design and GDS in `build/flow/` |
| `make check-routed` | own checks on the routed design: clock insertion and skew, hold buffers, hold at tt in the three modes, hold by class, utilization, Gray pointer spread |
| `make check-routed-bad-input` | each of those checks on a bad input, where it must fail |
| `make sim-checks` | scan shift through every chain and the four-state reset simulation of the routed netlist |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the clock insertion file in `build/handoff/`, each view read back and checked |
| `make handoff-views-check` | the view checks alone, on the files in `build/handoff/` |
| `make sram-slew` | the worst slew at each class of SRAM input at ss and ff |
| `make layout-picture`, `make clock-trunk-picture` | `doc/layout.png` and `doc/clock_trunk.png` from the routed design |
| `make signoff` | everything from a clean checkout to GDS, the own checks, the hand-off, then a whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), for release 1.0 and then for the release 1.1 ECO |
| `make eco-src`, `make eco-synth`, `make eco-equiv` | the patched copy, its synthesis, and its equivalence with the patched RTL |
| `make eco-route` | the release 1.1 ECO on release 1.0's routed database, in `build/eco/flow` |
| `make eco-check-routed`, `make eco-sim-checks`, `make eco-handoff`, `make eco-equiv-final` | the own checks, hand-off and equivalence of the ECO layout |
| `make eco-picture` | `doc/eco_layout.png`, the ECO layout with the added cells marked (`scripts/eco_picture.py`) |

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
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, model study, integration notes, pictures |
| `runs/` | run table and run records |
