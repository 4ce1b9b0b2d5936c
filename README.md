# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![store_slice after placement](doc/store_slice_placed.png)

*`store_slice` after global and detailed placement (run `slice-place-4`): the temporary-bank
macro pairs across the upper half, the attribute macro at the west edge, the collectors and
crossbar below.*

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | the specification: function, pipeline, clocks and modes, resets, test, BIST, floorplan, power, sizes and budgets |
| `doc/interface.rst` | every port and register, the ordering rules and what is seen wherever requests meet |
| `doc/integration.rst` | views, pin order, clock, reset and scan hook-up, tester rules |
| `doc/verification.rst` | the testbench ALU, the eight-task mix, the runs of both testbenches |
| `doc/design_review.rst` | the design review table and the test or run that covers each finding |
| `runs/` | the table of runs and a record of each run that decided something |

## Targets and results

Every figure names the run that produced it; `runs/runs.rst` lists the runs with their commits.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| throughput, eight-task mix | at least 0.85 IPC | 0.919 at 4 collector entries | `ipc-sweep-2` | met in RTL simulation |
| conflict-free stream | at least 0.95 IPC (design review) | 0.996 | `ipc-sweep-2` | met in RTL simulation |
| latency, slice port to ALU port | at most 5 cycles | 4 cycles | slice testbench `+test=latency` | met |
| slice cells | about 23,000 | 24,497 at synthesis, 24,280 placed (4 collector entries) | `collector-sweep-2`, `slice-place-4` | nearest count in the 4 to 8 range |
| top's own cells | about 16,000 (estimate) | 46,421 at synthesis | `top-synth-2` | estimate replaced by the measured figure |
| slice setup at SS after placement | within 5% of the period (-47 ps) | +173.8 ps | `slice-place-4` | met |
| SLVT share | at most 32% of cells | 0.0% (slice), 0.1% (top) | `slice-place-4`, `top-place-1` | met at placement |
| slice utilization | 56% | 55.8% at placement | `slice-place-4` | outline not frozen |
| channels between slices | at most 10 um | 6.10 um | `top-place-1` | met at placement |
| top setup at SS after placement | no violation | -2.5 ps (TNS -9.4 ps) | `top-place-1` | open |
| hold buffers | under 8% of cell area | 12.45% after routing (5.06% before the chain-order fix) | `slice-route-3`, `slice-route-2` | open |
| hold in `func` and `shift` at SS and FF | no violation | slice +8.0 ps at FF, every mode (sign-off); top not routed | `slice-route-3` | slice met, top open |
| static IR drop | 3% per rail at 1.25 times peak (slice share at the workload: 0.4%) | slice 0.94% on VDD, 0.83% on VSS at the workload (sign-off); peak script not written | `slice-route-3` | open |

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels, both testbenches from the specification
(every run passes, and the mutant bars are met at both levels), the Python model, the constraints
of both levels in the three modes, synthesis of both levels, the slice through placement on its
floorplan within the timing target, and the top through placement.

Open: the design is not signed off. The slice has been routed and run through the whole of
`signoff` (`slice-route-3`): 27 checks pass, and static IR drop (0.94% against the slice's 0.4%
share) stands open. The hold-buffer share of the slice (12.45%) misses its 8%
target. The top is placed but not routed, so every check of the top that needs a routed top stands
in `signoff/pending`. The project's own scripts for flat timing, the staggered shift simulation, the
four-state reset simulation, BIST on the final netlist and peak IR drop are not written yet, and
the RTL is not frozen.

## Tools

`signoff` (the installed sign-off command, version 1.6 or later) is required: it is the project's
sign-off, and only its verdict SIGNOFF PASS counts as signed off. The flow also needs Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the model's tests, the
slice flow through global and detailed placement with its constraint, macro and supply checks,
the floorplan check, and `signoff run --early` on the placed slice and on the top's synthesized
netlist.

Other targets: `make LEVEL=store_slice place` (and `synth`, `floorplan`, `tapcell`, `pdn`, `scan`,
`cts`, `route_global`, `route_detail`, `finish`, `gds`, `views`), `make LEVEL=register_store place`, `make collector-sweep`, `python3 tests/ipc_sweep.py`,
`python3 -m model`. `build/` holds every result; a stage is redone when the content of one of its
inputs changes.
