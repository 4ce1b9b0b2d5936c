# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![register_store routed](doc/register_store_routed.png)

*`register_store` as routed in run `top-route-14` (`make LEVEL=register_store picture-final`): the four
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
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in `slice-route-16` and `top-route-14` | met |
| slice cells | about 23,000 | 24,488 at synthesis, 27,868 routed | `slice-route-16` | nearest count in the 4 to 8 range |
| top's own cells | 47,100 planned, at most 64,000 | 47,102 at synthesis, 59,255 routed | `top-route-14` | met |
| slice utilization | 56%, fixed at RTL freeze | 56.4% placed, 59.0% routed; die 12,707.3 um2 (at most 12,708) | `slice-route-16` | met |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +7.7 ps at SS, hold +5.0 ps; release run SIGNOFF PASS, 29 checks | `slice-route-16` | met |
| top setup and hold, every mode | no violation at SS and FF | setup +3.5 ps at SS in func, hold +4.2 ps at FF in capture and met in every mode (sign-off) | `top-route-14` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` from an empty build folder (commit 6a9efe0); release run (`signoff run --release`) SIGNOFF PASS, 30 checks | `top-route-14` | met |
| SLVT share | at most 32% of cells | 0.71% (slice), 1.65% (top, final) | `slice-route-16`, `top-route-14` | met |
| hold buffers | under 8% of cell area | 4.84% (slice), 3.67% (top, final) | `slice-route-16`, `top-route-14` | met |
| channels between slices | at most 10 um | 6.21 um | `top-route-14` | met |
| static IR drop, slice | 0.4% at the workload (sign-off) | 0.313% on VDD, 0.310% on VSS | `slice-route-16` | met |
| static IR drop, top | 2.0% at the workload (sign-off) | 0.80% on VDD, 0.72% on VSS, 6 x 6 bumps | `top-route-14` | met |

The project's own checks (`make check-NAME`, each writing `build/checks/NAME.rpt`; the reports of
the last run, on `slice-route-16` and `top-route-14` in `make signoff`, are copied to `runs/checks/`):

| check | target | result | state |
| --- | --- | --- | --- |
| `flat_timing` | every mode at SS and FF, both levels flat, chain crossings between shift groups, capture with the five scan groups clocked apart | `top-route-14`: func setup +3.5 ps at SS and hold +5.9 ps at FF; shift met; the four crossings between shift groups hold by 1,538 ps or more; capture hold at FF -9.5 ps on the ALU ready inputs into slices 0 to 2 (with the groups clocked apart, top to slices 0, 1, 2: -9.5, -7.4, -5.4 ps), +3.0 ps at SS. Earlier: `top-route-9` func -4.4 ps and capture -17.8 ps, `top-route-10` func -1.1 ps and capture -4.4 ps. `top-route-16` (working build folder, not a clean run): PASS, func setup +0.3 ps at SS and hold +3.8 ps at FF, capture hold +5.8 ps at FF, top to slices 0 to 3 +21.2, +17.4, +20.9, +28.3 ps | open: passes in `top-route-16`, not yet in a clean run |
| `shift_simulation` | every chain, staggered edges, final netlist | 25,333 flops in 16 chains of 1,582 to 1,587, 0 mismatches | met |
| `reset_simulation` | no control output unknown after reset, Icarus | 0 unknown at both levels | met |
| `netlist_bist` | BIST passes on the final netlist and reports injected faults | clean run and two faults at both levels | met |
| `peak_ir` | 3% at 1.25 times the `func` and `shift` peaks, shared 0.5% slice and 2.5% top | slice 0.31% `func`, 0.05% `shift`; top 1.00% on VDD and 1.07% on VSS in `func`, 0.17% in `shift` | met |
| `slice_utilization` | 56% of the placed scan netlist | 56.40% | met |
| `channel_width` | at most 10 um | 6.21 um | met |
| `slvt_share` | at most 32% | slice 0.71%, top 1.65% | met |
| `hold_buffer_share` | under 8% | slice 4.84%, top 3.67% | met |

Each check was seen to fail on a bad input, made as its `checks/NAME.mk` describes; `flat_timing`'s
capture analysis with the groups clocked apart failed on a SPEF with one clock leaf's capacitance
raised 300 times. On the inputs of `top-route-14`, `flat_timing` also failed on a copy of the
slice netlist with the hold buffer on `alu_ready` removed: func hold -33.3 ps at FF, where the
routed netlist holds by 5.9 ps (`doc/verification.rst`).

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels with its changes after freeze, both
testbenches from the specification (every run passes, coverage 100%, and the mutant bars are met
at both levels), the Python model, the constraints of both levels in the three modes, and both
levels from RTL to GDS. One `make signoff` at commit 6a9efe0, in a fresh clone from an empty build
folder with no step resumed (`slice-route-16` and `top-route-14`, `runs/clean_signoff.rst`), gave
SIGNOFF PASS for `store_slice` (28 checks) and for `register_store` (29 checks), the lock compared
at both levels, and every project check but `flat_timing` passed. The same make reported the top's
flow step as failed, on a missing rule for the top's Liberty views that sign-off does not use;
commit 0278864 drops that request, and `make signoff` was run again at 0278864 in the same build
folder, where every stage was up to date and nothing was rebuilt: both levels SIGNOFF PASS again, and
the make failed on `flat_timing` alone. The release runs (`signoff run --release`) gave
SIGNOFF PASS for the slice (29 checks) and SIGNOFF PASS for the top (30 checks, its record
check matching the figures that the make recorded). The hand-off (`make handoff`, `runs/handoff.rst`) was built
from these runs and read back by `make handoff-check` (`handoff_check PASS`, 35 of 35 items), and
made again in a fresh clone that read the runs through `HANDOFF_SOURCE`, with the same views and the
same result.

Open: `check-flat_timing` fails on `top-route-14` in `capture` at FF: the ALU ready inputs into
slices 0, 1 and 2 miss hold by 9.5, 7.4 and 5.4 ps flat, where sign-off, which times the slices by
their views, reads +4.2 ps. By the project's own rule the design is therefore not signed off, and
release 1.0 has not been made. The cause was read from the paths (`runs/clean_signoff.rst`): the
slices' scan clocks ran from the west edge over 70 to 300 um of wire and were balanced at SS on
placement estimates, so at FF the slices' registers stood 91.3 ps behind the budget's reference in
capture where func has 70.0 ps. The flow now brings each slice's scan clock in at the end of the
band next to its clock mux, buffers it as a trunk, and balances the capture groups to their func
offsets at SS and FF on global routes (`runs/capture_clock_balance.rst`). In `top-route-16`, built
that way in the working build folder from the tree on (not a clean run), `check-flat_timing` passes:
capture hold at FF +5.8 ps, +17.4 to +28.3 ps from the top into the slices, func setup +0.3 ps at SS
and hold +3.8 ps at FF. Its sign-off run fails one check, `electrical`: after the second ECO round's
route, one net of the top, driven by the buffer `place5996` (BUFx10, 36 loads), reaches 320.4 ps of
slew at SS and 338.0 ps at FF on 8 of its pins against the 320 ps limit. The top's ECO now widens the
driver of each net within 15% of the slew limit, where it took 5% (not yet run). The next step is
one `make signoff` from an empty build folder with that, then the hand-off and `signoff run
--release` from it.
The ECO rounds now route only the nets they touched where those are at most a tenth of the routed
nets (the slice's round, +16.5 ps of setup at SS in `slice-route-17` against +7.7 ps); at the top
the router stopped on pin access with the other wires kept, so the top's rounds still route every
net. The threshold-voltage trim reads its slack by path search, and its log now agrees with the next
extraction (+2.1 ps at SS after three rounds in `top-route-16`).
The output-store drain relies on the SRAMs holding their read data through write and idle cycles
(design review C1). The top's testbench runs `random` with one seed, since the `ready` run took
the second seed's place at the bench's limit of twelve runs.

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

rebuilds both levels from a clean checkout to GDS (and the slice's views, which the top is built
on), runs `signoff run` on each, slice first, and then the project's own checks. It takes hours and runs outside continuous integration.

    make handoff HANDOFF_RUN=top-route-N HANDOFF_SLICE_RUN=slice-route-M
    make handoff-check

write the views, constraints, pin order and reports that chip integration receives into
`build/handoff/`, from the finished stages and without running any stage again, and read them back
as an integrator would. `HANDOFF_SOURCE=FOLDER` reads the runs, the slice's views included, from
another build folder laid out as `build/` is (`store_slice/`, `register_store/`) and writes nothing there.
The pin-order files in `handoff/` are generated by `flow/pin_order.tcl`.

Other targets: `make LEVEL=store_slice place` (and `synth`, `floorplan`, `tapcell`, `pdn`, `scan`,
`cts`, `route_global`, `route_detail`, `eco`, `finish`, `gds`, `views`), `make LEVEL=register_store bumps` (the top's sign-off supply sources, a committed file), `make LEVEL=register_store place`, `make collector-sweep`, `python3 tests/ipc_sweep.py`,
`python3 -m model`. `build/` holds every result; a stage is redone when the content of one of its
inputs changes.
