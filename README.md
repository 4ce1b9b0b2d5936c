# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![register_store routed](doc/register_store_routed.png)

*`register_store` as routed in run `top-route-9` (`make LEVEL=register_store picture-final`): the four
slices as their abstracts in grey, slices 2 and 3 mirrored above the band, the output-store macros as
pairs near the band's west and east edges, and the top's own cells between them (orange flip-flops,
blue logic, green buffers, red clock gates). The placed top and slice are in `doc/register_store_placed.png`
and `doc/store_slice_placed.png`.*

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
The RTL was frozen at commit 9007eaa (see the specification, RTL freeze). Five changes after freeze
give their reasons in their commits: b4f516f takes the attribute and tile ports off the clock gates'
enables (`top-cts-2`); 4af2bcb gives the tile port a beat buffer that `tile_ready` reaches at five
registers and the slices' attribute buses send registers of their own (`top-route-7`, flat timing);
76c91fb registers the slices' `rd_` and `cmp_` reports on arrival at the top, so the slices are
clocked at the top's mean; 8dea54f gives the `iss_` registers a data enable in place of a clock gate
(`top-route-8`). `runs/top_closure.rst` records the rebuild on them.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| throughput, eight-task mix | at least 0.85 IPC | 0.893 at 4 collector entries (0.898 at 6, 0.899 at 8) | `ipc-sweep-3`, sign-off `bench` | met in RTL simulation |
| conflict-free stream | at least 0.95 IPC (design review) | 0.996 | `ipc-sweep-3`, sign-off `bench` | met in RTL simulation |
| latency, slice port to ALU port | at most 5 cycles | 4 cycles | slice testbench `+test=latency` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in `slice-route-11` and `top-route-9` | met |
| slice cells | about 23,000 | 24,488 at synthesis, 27,868 routed | `slice-route-11` | nearest count in the 4 to 8 range |
| top's own cells | 47,100 planned, at most 64,000 | 47,110 at synthesis, 59,475 routed | `top-route-9` | met |
| slice utilization | 56%, fixed at RTL freeze | 56.4% placed, 59.0% routed; die 12,707.3 um2 (at most 12,708) | `slice-route-11` | met |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +7.7 ps at SS, hold +5.0 ps; release run SIGNOFF PASS, 29 checks | `slice-route-11` | met |
| top setup and hold, every mode | no violation at SS and FF | setup +5.4 ps at SS in func, hold +0.9 ps at FF in capture and met in every mode (sign-off); tile_ready's input +43.9 ps | `top-route-9` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in the release run (`signoff run signoff/register_store.toml --release`); the run before it with `--record` passed every check but a pending row left from `top-route-7` | `top-route-9` | met |
| SLVT share | at most 32% of cells | 0.71% (slice), 1.51% (top, final) | `slice-route-11`, `top-route-9` | met |
| hold buffers | under 8% of cell area | 4.84% (slice), 4.17% (top, final) | `slice-route-11`, `top-route-9` | met |
| channels between slices | at most 10 um | 6.21 um | `top-route-9` | met |
| static IR drop, slice | 0.4% at the workload (sign-off) | 0.313% on VDD, 0.310% on VSS | `slice-route-11` | met |
| static IR drop, top | 2.0% at the workload (sign-off) | 0.80% on VDD, 0.73% on VSS, 6 x 6 bumps | `top-route-9` | met |

The project's own checks (`make check-NAME`, each writing `build/checks/NAME.rpt`; the reports of
the last run, on `slice-route-11` and `top-route-9`, are copied to `runs/checks/`):

| check | target | result | state |
| --- | --- | --- | --- |
| `flat_timing` | every mode at SS and FF, both levels flat, chain crossings between shift groups, capture with the five scan groups clocked apart | `top-route-9`: func setup -4.4 ps at SS (res_tag into slice 1); capture hold with the five scan clocks as one clock -8.5 ps at SS and -17.8 ps at FF; with the groups clocked apart, capture holds by 2.2 ps at FF; shift met; the four crossings between shift groups hold by 1,482 ps or more. `top-route-10`: func setup -1.1 ps, capture hold -4.4 ps at FF (one clock and groups apart), shift and crossings met | open |
| `shift_simulation` | every chain, staggered edges, final netlist | 25,333 flops in 16 chains of 1,582 to 1,587, 0 mismatches | met |
| `reset_simulation` | no control output unknown after reset, Icarus | 0 unknown at both levels | met |
| `netlist_bist` | BIST passes on the final netlist and reports injected faults | clean run and two faults at both levels | met |
| `peak_ir` | 3% at 1.25 times the `func` and `shift` peaks, shared 0.5% slice and 2.5% top | slice 0.31% `func`, 0.05% `shift`; top 1.00% on VDD and 1.07% on VSS in `func`, 0.17% in `shift` | met |
| `slice_utilization` | 56% of the placed scan netlist | 56.40% | met |
| `channel_width` | at most 10 um | 6.21 um | met |
| `slvt_share` | at most 32% | slice 0.71%, top 1.51% | met |
| `hold_buffer_share` | under 8% | slice 4.84%, top 4.17% | met |

Each check was seen to fail on a bad input, made as its `checks/NAME.mk` describes; `flat_timing`'s
capture analysis with the groups clocked apart failed on a SPEF with one clock leaf's capacitance
raised 300 times.

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels with its changes after freeze, both
testbenches from the specification (every run passes, coverage 100%, and the mutant bars are met
at both levels), the Python model, the constraints of both levels in the three modes, and both
levels from RTL to GDS. The slice gives SIGNOFF PASS (`slice-route-11`, 28 checks, and its release
run SIGNOFF PASS, 29 checks). The top (`top-route-9`, `runs/top_closure.rst`) meets setup and hold in
every mode at SS, TT and FF at sign-off with no router or DRC marker: its sign-off run passed every
check but one pending-row item, the row of `top-route-7`'s slack miss, which that run read before it
was taken out. The release run after it (`signoff run --release`) gave SIGNOFF PASS, 30 checks. The hand-off (`make handoff`, `runs/handoff.rst`) was built from it and
read back by `make handoff-check` (35 of 35 items).

Open: `check-flat_timing` fails on `top-route-9` (func setup -4.4 ps at an ALU input into slice 1,
and hold in `capture` with the five scan clocks as one clock, -17.8 ps at FF, on slice 0's
`ow_data` into the output store; with the groups clocked apart, as the pattern rule pulses them,
capture holds), so by the project's own rule the design is not signed off until it passes. Three
attempts followed, each started from an empty build folder (`runs/clean_signoff.rst`; the last
two were resumed from the ECO in the same folder after script errors): the capture clock
balance and a setup margin at the slices' clock pins (`top-route-10`, commit cdbf4d1) took flat
capture hold from -17.8 ps to -4.4 ps and func setup to -1.1 ps, but its sign-off failed on that
output (-1.1 ps) and on one net 0.04 fF over its capacitance limit; the ECO's hold repair of the
test modes (`top-route-11`, f9ab54b) and the same with the ECO's capacitance margin (`top-route-12`,
1ab9b7b, resumed at 788e56b after a script error in the ECO) have not finished a run: the machine that held `top-route-11` was replaced, and `top-route-12`
was in its second ECO round when this was written. In `top-route-12`'s `make signoff`, the top's
`signoff run` (SIGNOFF FAIL: 7 checks passed, 23 failed for want of the final database) and the
project's own checks of the top (all but `slice_utilization`, which passed) could not run on a
finished top and count as failed. The flow at
the head of this repository has therefore not given SIGNOFF PASS on the top; `top-route-9`, made by
commit 47936d2's flow, stays the last top that did. The misses of `top-route-9` and `top-route-10` are listed in `signoff/pending`
with their causes. The output-store drain relies on the SRAMs holding
their read data through write and idle cycles (design review C1). The top's testbench runs
`random` with one seed, since the `ready` run took the second seed's place at the bench's limit of
twelve runs.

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

    make handoff HANDOFF_RUN=top-route-N HANDOFF_SLICE_RUN=slice-route-M
    make handoff-check

write the views, constraints, pin order and reports that chip integration receives into
`build/handoff/`, from the finished stages and without running any stage again, and read them back
as an integrator would. The pin-order files in `handoff/` are generated by `flow/pin_order.tcl`.

Other targets: `make LEVEL=store_slice place` (and `synth`, `floorplan`, `tapcell`, `pdn`, `scan`,
`cts`, `route_global`, `route_detail`, `eco`, `finish`, `gds`, `views`), `make LEVEL=register_store bumps` (the top's sign-off supply sources, a committed file), `make LEVEL=register_store place`, `make collector-sweep`, `python3 tests/ipc_sweep.py`,
`python3 -m model`. `build/` holds every result; a stage is redone when the content of one of its
inputs changes.
