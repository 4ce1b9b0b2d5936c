# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![register_store after placement](doc/register_store_placed.png)

*`register_store` after placement (run `top-route-2`, whose placement `top-route-4` keeps): the four slices in grey, slices 2 and 3
mirrored above the band, the output-store macros as pairs near the band's west and east edges,
and the top's own cells between them (orange flip-flops, blue logic, green buffers, red clock gates).*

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
The RTL was frozen at commit 9007eaa (see the specification, RTL freeze). One change after freeze,
commit b4f516f, takes the attribute and tile ports off the clock gates' enables, with the top's
clock-tree run `top-cts-2` as its reason.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| throughput, eight-task mix | at least 0.85 IPC | 0.919 at 4 collector entries | `ipc-sweep-2`, sign-off `bench` | met in RTL simulation |
| conflict-free stream | at least 0.95 IPC (design review) | 0.996 | `ipc-sweep-2`, sign-off `bench` | met in RTL simulation |
| latency, slice port to ALU port | at most 5 cycles | 4 cycles | slice testbench `+test=latency` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in `slice-route-9` and `top-route-2` | met |
| slice cells | about 23,000 | 24,488 at synthesis, 27,868 routed | `slice-route-9` | nearest count in the 4 to 8 range |
| top's own cells | about 16,000 (estimate) | 52,312 placed, 59,398 routed | `top-route-7` | estimate replaced by the measured figure |
| slice utilization | 56%, fixed at RTL freeze | 56.4% placed, 59.0% routed; die 12,707.3 um2 | `slice-route-8` | met at placement, outline frozen |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +7.7 ps at SS, hold +5.0 ps, port skew 42.6 ps (46.9), slew 288.8 ps (320) | `slice-route-9`; SIGNOFF PASS again, setup and hold the same, in `slice-route-10` | met |
| top setup and hold, every mode | no violation at SS and FF | setup -9.7 ps at SS in func (7 endpoints, 27.8 ps in all); hold met in every mode, +4.9 ps at FF (sign-off) | `top-route-7` | setup open |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, slack open; electrical failed only on its pending row, which no miss is left under, and passed alone once the row was removed | `top-route-7` | open |
| SLVT share | at most 32% of cells | 0.71% (slice), 2.99% (top, final) | `slice-route-10`, `top-route-7` | met |
| hold buffers | under 8% of cell area | 4.84% (slice), 4.43% (top, final) | `slice-route-10`, `top-route-7` | met |
| channels between slices | at most 10 um | 6.21 um | `top-route-7` | met |
| static IR drop, slice | 0.4% at the workload (sign-off) | 0.313% on VDD, 0.310% on VSS | `slice-route-9` | met |
| static IR drop, top | 2.0% at the workload (sign-off) | 0.83% on VDD, 0.73% on VSS, 6 x 6 bumps | `top-route-7` | met |

The project's own checks (`make check-NAME`, each writing `build/checks/NAME.rpt`; the reports of
the last run, on `slice-route-10` and `top-route-7`, are copied to `runs/checks/`):

| check | target | result | state |
| --- | --- | --- | --- |
| `flat_timing` | every mode at SS and FF, both levels flat, chain crossings between shift groups | func setup -14.7 ps at SS, hold -5.0 ps at FF; shift met; capture hold -10.8 ps at SS and -16.6 ps at FF; the four crossings between shift groups hold by 1,486 ps or more | open |
| `shift_simulation` | every chain, staggered edges, final netlist | slice 3,813 flops, top 24,717 flops in 16 chains, 0 mismatches | met |
| `reset_simulation` | no control output unknown after reset, Icarus | 0 unknown at both levels | met |
| `netlist_bist` | BIST passes on the final netlist and reports injected faults | clean run and two faults at both levels | met |
| `peak_ir` | 3% at 1.25 times the `func` and `shift` peaks, shared 0.5% slice and 2.5% top | slice 0.31% `func`, 0.05% `shift`; top 1.04% on VDD and 1.00% on VSS in `func`, 0.16% in `shift` | met |
| `slice_utilization` | 56% of the placed scan netlist | 56.40% | met |
| `channel_width` | at most 10 um | 6.21 um | met |
| `slvt_share` | at most 32% | slice 0.71%, top 2.99% | met |
| `hold_buffer_share` | under 8% | slice 4.84%, top 4.43% | met |

Each check was seen to fail on a bad input, made as its `checks/NAME.mk` describes; `flat_timing`'s,
a top netlist whose chains no longer cross into slice 0's shift group, stopped with "no path from
scan_clk_s1 to scan_clk_s0".

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels, both testbenches from the specification
(every run passes, coverage 100%, and the mutant bars are met at both levels), the Python model,
the constraints of both levels in the three modes, and the slice from RTL to GDS and views with
SIGNOFF PASS (`slice-route-9`, and again on the rebuilt slice of `slice-route-10`). The top is
routed to GDS with its slices merged (`top-route-7`), with no router marker. Its whole sign-off run
passes 27 checks, among them clocks, rtl, ir, drc, lvs, equiv, gatesim, crossings, grid, routing,
power, sdc, constrained, exceptions, mutants and levels; hold is met in every mode, and no pin is
over a slew, capacitance or fanout limit. Every project check but flat timing passes on it.

Open: the design is not signed off. Setup misses by 9.7 ps at SS in func at 7 endpoints
(`top-route-7`, 27.8 ps in all): the `tile_ready` input reaches 68 output-store registers through
one buffer over 55 fF, with every cell on the path already SLVT, and those registers hang on gated
leaves about 100 ps before the port registers' mean clock arrival, from which the input budget
counts; `alu_ready[3]` into slice 3 misses by about 3 ps, where no buffer at the slice's clock pin
gives both its inputs and its outputs positive slack. Flat timing misses func setup by 14.7 ps (the
slices' `aw_data` inputs, as before) and hold by up to 16.6 ps, all at input ports, whose budgets
count there from a mean that includes the slices' early registers. `signoff/pending` lists every
open item with its figure; `runs/top_eco_rounds.rst`, `runs/top_eco_rework.rst` and
`runs/top_clock_balance.rst` give the causes.

## Tools

`signoff` (the installed sign-off command, version 1.6 or later) is required: it is the project's
sign-off, and only its verdict SIGNOFF PASS counts as signed off. The flow also needs Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which continuous integration runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the model's tests,
the slice flow through global and detailed placement with its constraint, macro and supply checks,
the floorplan check, and `signoff run --early` on the placed slice and on the top's synthesized
netlist.

    make signoff

rebuilds both levels from a clean checkout to GDS and views, runs `signoff run` on each, slice
first, and then the project's own checks. It takes hours and runs outside continuous integration.

Other targets: `make LEVEL=store_slice place` (and `synth`, `floorplan`, `tapcell`, `pdn`, `scan`,
`cts`, `route_global`, `route_detail`, `eco`, `finish`, `gds`, `views`), `make LEVEL=register_store bumps` (the top's sign-off supply sources, a committed file), `make LEVEL=register_store place`, `make collector-sweep`, `python3 tests/ipc_sweep.py`,
`python3 -m model`. `build/` holds every result; a stage is redone when the content of one of its
inputs changes.
