# Scheldt-CAL

Scheldt-CAL is the background segment calibration engine of one channel of a
14-bit, 2.52 GS/s radiation-tolerant transmit DAC. It dithers the current and
delay trims of the DAC's 63 unary MSB segments with scrambled Walsh codes,
captures the observation ADC's samples, removes the expected signal,
correlates the residual's magnitude with each trim's code in 21 correlator
lanes, and steps each trim against its gradient. The block is one flat level,
`scheldt_cal`, in sky130hd at 78.75 MHz with eight SRAM macros.

![Routed layout](doc/layout.png)

## Targets and results

Measured on the layout of commit a385c98 (RTL frozen at da22506, 21 lanes):
sign-off figures from the third whole run of the sign-off command, which
gave SIGNOFF PASS and is recorded in [runs/04_signoff.rst](runs/04_signoff.rst), own figures from `make
check-routed` and `make sim-checks` on the same layout. Timing is at the slow
corner (ss, 100 C, 1.60 V) unless noted. The SRAMs have typical views only,
so their paths, power and IR drop are estimates.

| Target | Limit | Result | Judged by |
|---|---|---|---|
| Clock | 78.75 MHz (12.698 ns) | setup slack +1.66 ns, func at ss | sign-off |
| Hold, both modes, ss and ff | 0 ns | +0.131 ns worst | sign-off |
| Hold at tt, both modes | 0 ns | +0.230 ns func, +0.220 ns shift | own script |
| Hold buffers | 8% of standard-cell area | 0.44% (408 cells, 2,033 um2) | own script |
| clk_core insertion at ss | 3.5 ns | 3.13 to 3.39 ns registers, 3.14 to 3.38 ns macro clock pins | own script |
| Skew per domain | 0.6 ns | clk_core 0.26, clk_obs 0.06, clk_ring 0.01 ns; three trees in shift 0.33 ns | own script |
| Starting utilization | 46%, 1.6:1 | 46.00% at 1.584:1 (47.85% routed) | own script, CI check |
| Port budgets, slew, capacitance | specification's limits | met | sign-off |
| Static IR drop per rail | 3% | 0.04% VGND, 0.03% VPWR, fed at the met5 supply pins | sign-off |
| Power, sustained workload | | 110.7 mW (SRAMs at 3 mW each) | sign-off |
| DRC, LVS | clean | clean | sign-off |
| Block period | 2,048 cycles | 1,536 cycles | bench |
| Trim update after the last pass | 140 cycles | 133 cycles | bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off |
| Logic cells | about 36,000 planned | 32,678 synthesized | sign-off |
| Scan chains | 8, one clock each | chains 0 to 4 of 1,266 cells, 5 of 1,267, 6 of 432, 7 of 234, all shift clean | own script |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | own script |

## Status

The RTL is frozen at commit da22506. The layout of commit a385c98 was built
from a clean flow folder by `make route`, and the whole sign-off run on it
ended SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults
had nothing to judge), with the checks of commit b9d5491. The project's own scripts pass on the same layout: clock
insertion and skew, hold-buffer share, hold at tt, utilization, scan shift
through all eight chains and the four-state reset simulation.
No sign-off item is pending, so there is no `signoff/pending` file.

Open, with their causes:

- Seven mutants survive although both mutant bars are met: 18, 24 and 29 of
  the draw over all modules (the obs clock mux's scan input, an extra
  trim-state read select, a replay start in a middle pass) and 90, 95, 99 and
  103 of the control draw. None has a better test yet.
- In the reference model's long runs the trims of the segments that switch
  least (0 to 9 and 53 to 62) walk at random, by up to 1.0 LSB in 27,000
  blocks, because their gradients are mostly noise. Neither a leak nor an
  update gate is built ([doc/model.rst](doc/model.rst)).
- The bench's convergence check uses plant errors 8 times (current) and 4
  times (delay) the reference model's, so that it converges within its time;
  the bit-exact comparison of every trim word does not depend on them.
- clk_obs insertion is 1.6 ns at ss, where the plan asked for about 1.0 ns;
  hold at the obs inputs is met.
- The sign-off command did not check metal density, and it treats the SRAMs
  as black boxes in DRC and LVS. Timing, power and IR drop through the SRAMs
  rest on their typical views and are estimates.
- The split of the 3% IR budget between this block and the top level
  (1.5% each, [doc/integration.rst](doc/integration.rst)) is a proposal.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and
registers in [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst), the reference model's study
[doc/model.rst](doc/model.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the sign-off command's `lock`, `design`,
`bench` and `mutants` checks, synthesis and the layout flow through global
placement with the floorplan and scan check (and that check on a bad input),
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed design. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make route` | the flow from synthesis to the routed design and GDS in `build/flow/` |
| `make check-routed` | own checks on the routed design: clock insertion and skew, hold buffers, hold at tt, utilization |
| `make sim-checks` | scan shift through every chain and the four-state reset simulation of the routed netlist |
| `make signoff` | everything from a clean checkout to GDS, then a whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the clock insertion file in `build/handoff/` |

`build/` should be a link to a folder with room for a few GB (the flow's
databases and the sign-off reports).

The project needs the tools of the chip machine: the sign-off command
`signoff` (version 1.6d), which is the project's sign-off and is used as it
is, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with NumPy, and the sky130A kit (sky130_fd_sc_hd and
sky130_sram_macros) under `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the DAC plant and the OFDM traffic |
| `tests/` | generated test inputs (`tests/cases/`) and the own simulation benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | own checks and measurement scripts |
| `tools/` | tool commands, the synthesis script, versions |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, design review, model study, integration notes |
| `runs/` | run table and run records |
