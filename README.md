# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![register_store routed](doc/register_store_routed.png)

*`register_store` as routed in run `top-route-22` (`make LEVEL=register_store picture-final`): the four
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
The figures of this table come from `slice-route-20` and `top-route-21` at commit 593ce59, built from
an empty build folder, and `top-route-22`, which is `top-route-21` with the flat hold stage of
198c92d (`runs/output_store_drain.rst`). The RTL was frozen at commit 9007eaa (see the
specification, RTL freeze). Seven changes after freeze give their reasons in their commits: b4f516f
takes the attribute and tile ports off the clock gates' enables (`top-cts-2`); 4af2bcb gives the
tile port a beat buffer loaded from registered state and the slices' attribute buses send registers
of their own (`top-route-7`, flat timing); 76c91fb registers the slices' `rd_` and `cmp_` reports on
arrival at the top, so the slices are clocked at the top's mean; 8dea54f gives the `iss_` registers a
data enable in place of a clock gate (`top-route-8`); 9de5ec2 gives the drain a spare entry behind
each port entry, so that it uses the macros' read data only in the cycle after a read (design review
C1); bc9e1ac selects each 32-bit group of `tile_data` by a copy of the head pointer of its own
(`top-route-19`); 593ce59 lets `drain_row` count the rows read, so an output write of the next tile
is eligible from the cycle after its row's read (`ipc-sweep-5`). `runs/top_closure.rst` records the rebuild on the earlier ones, and
`runs/output_store_drain.rst` on the last three.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| throughput, eight-task mix | at least 0.85 IPC | 0.8938 at 4 collector entries (0.8941 at 6, 0.8946 at 8) | `ipc-sweep-5` | met in RTL simulation |
| conflict-free stream | at least 0.95 IPC (design review) | 0.996 | `ipc-sweep-5` | met in RTL simulation |
| drain rate, `tile_ready` high | one beat a cycle while no partial-mask output write is in progress | 1.000; 0.875 with a partial-mask write of the next tile every 8 or 4 cycles; 1.000 with full-mask writes every 4 cycles | top testbench `+test=drain`; sign-off `bench` of `top-route-22` | met in RTL simulation |
| latency, slice port to ALU port | at most 5 cycles | 4 cycles | slice testbench `+test=latency`; sign-off `bench` of `slice-route-20` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels, no exclusion | sign-off `coverage` in `slice-route-20` and `top-route-22` | met |
| slice cells | about 23,000 | 24,488 at synthesis, 25,319 placed, 27,868 routed | `slice-route-20` | met at synthesis within sign-off's 1.5 times (4 collector entries, the nearest count in the 4 to 8 range) |
| top's own cells | about 16,000 | 49,196 at synthesis (46,401 as sign-off's `size` counts them, against 24,000), 53,836 placed (`top-route-21`), 60,700 routed (`top-route-22`) | `top-route-21`, `top-route-22` | missed (`signoff/pending`) |
| cluster as placed | about 108,000 cells and 40 SRAM macros | about 155,100 cells (four slices of 25,319 and the top's 53,836) and 40 macros | `slice-route-20`, `top-route-21` | missed |
| slice utilization | 56%, fixed at RTL freeze | 56.40% placed, 59.0% routed; die 12,707 um2 (at most 12,708) | `slice-route-20` | met |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +16.5 ps at SS, hold +5.9 ps at FF | `slice-route-20` | met |
| top setup and hold, every mode | no violation at SS and FF | setup +3.8 ps at SS in func, hold +9.1 ps at FF; met in every mode and corner (sign-off, timing the slices by their Liberty views). Flat, setup +1.6 ps at SS and hold +1.1 ps at FF (`flat_timing` below) | `top-route-22` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, `size` open (the top's own cells above) | `top-route-22` | missed on size |
| SLVT share | at most 32% of cells | 0.71% (slice), 1.50% (top) | `slice-route-20`, `top-route-22` | met |
| hold buffers | under 8% of cell area | 4.84% (slice), 3.53% (top) | `slice-route-20`, `top-route-22` | met |
| channels between slices | at most 10 um | 6.21 um | `top-route-22` | met |
| static IR drop, slice | 0.4% at the workload (sign-off) | 0.31% on VDD | `slice-route-20` | met |
| static IR drop, top | 2.0% at the workload (sign-off) | 0.85% on VDD, 0.69% on VSS, 6 x 6 bumps | `top-route-22` | met |

The project's own checks (`make check-NAME`, each writing `build/checks/NAME.rpt`; the reports on
`slice-route-20` and `top-route-22` are copied to `runs/checks/`):

| check | target | result | state |
| --- | --- | --- | --- |
| `flat_timing` | every mode at SS and FF, both levels flat, chain crossings between shift groups, capture with the five scan groups clocked apart | `top-route-22`: func setup +1.6 ps at SS (`alu_ready[3]` into slice 3's output clock gate enable) and hold +6.0 ps at FF; capture hold +1.1 ps at FF (`alu_ready[0]` into slice 0's `u_dispatch.alu_valid`), with the groups clocked apart top into slices 0 to 3 +1.1, +10.1, +17.0, +5.1 ps and slices into the top +52.4 ps or more at FF; shift hold +6.0 ps at FF; the four crossings between shift groups hold by 1,531.5 ps or more at FF. Earlier: `top-route-21` -0.7 ps capture hold at FF on `alu_ready[3]`, `top-route-17` -2.6 ps at FF in shift and capture on one scan wire, `top-route-14` capture -9.5 ps at FF on `alu_ready[0]` | met |
| `shift_simulation` | every chain, staggered edges, final netlist | 25,861 flops in 16 chains of 1,615 to 1,620, 0 mismatches | met |
| `reset_simulation` | no control output unknown after reset, Icarus | 0 unknown at both levels | met |
| `netlist_bist` | BIST passes on the final netlist and reports injected faults | clean run and two faults at both levels | met |
| `peak_ir` | 3% at 1.25 times the `func` and `shift` peaks, shared 0.5% slice and 2.5% top | slice 0.31% `func`, 0.05% `shift`; top 1.00% on VDD and 1.03% on VSS in `func`, 0.15% in `shift` | met |
| `slice_utilization` | 56% of the placed scan netlist | 56.40% | met |
| `channel_width` | at most 10 um | 6.21 um | met |
| `slvt_share` | at most 32% | slice 0.71%, top 1.50% | met |
| `hold_buffer_share` | under 8% | slice 4.84%, top 3.53% | met |

Each check was seen to fail on a bad input, made as its `checks/NAME.mk` describes; `flat_timing`'s
capture analysis with the groups clocked apart failed on a SPEF with one clock leaf's capacitance
raised 300 times. On the inputs of `top-route-14`, `flat_timing` also failed on a copy of the
slice netlist with the hold buffer on `alu_ready` removed: func hold -33.3 ps at FF, where the
routed netlist held by 5.9 ps (`doc/verification.rst`). In `top-route-17` it failed on a real
miss, the scan wire hold path that the sign-off's `slack` check also found (`runs/release.rst`),
and in `top-route-21` on capture hold at FF, -0.7 ps from `alu_ready[3]` into slice 3, which the
flat hold stage mended in `top-route-22`. Its set-up now lies in `flow/flat_session.tcl`, which the
flow's flat hold stage shares, and its shift bad input failed it again after that move.

## Layout of the mended drain

`slice-route-20` and `top-route-21` were built at 593ce59 on this machine from an empty build
folder, and `top-route-22` from `top-route-21` by the flat hold stage of 198c92d:

1. `make LEVEL=store_slice gds views`: the slice repeated `slice-route-19` figure for figure.
2. `make LEVEL=register_store gds`, in 2 h 15 min from synthesis to GDS (`top-route-21`).
3. The same make at 198c92d, which ran only the new flat hold stage, the finish and the GDS, in 20
   minutes (`top-route-22`). The stage times the cluster flat and puts hold buffers ahead of the
   slice inputs that the flat timing shows under 5 ps of hold and the views do not: 24 buffers.
4. The steps that `make signoff` runs after the GDS, by hand and side by side instead of in one make:
   `signoff run signoff/store_slice.toml --record` (SIGNOFF PASS, 28 checks), `signoff run
   signoff/register_store.toml --record` on `top-route-22` (SIGNOFF OPEN, 28 checks passed, `size`
   open), and `make check-NAME` for each of the nine own checks, all of which pass.

5. `make handoff HANDOFF_RUN=top-route-22 HANDOFF_SLICE_RUN=slice-route-20 HANDOFF_THREADS=4` and
   `make handoff-check` in a fresh clone at 198c92d, with `HANDOFF_SOURCE` set to the build folder:
   `handoff_check PASS`, 35 of 35 items, in 21 and 2 minutes. The pin-order files in `handoff/`
   (only their header line changed) and the figures of the integration notes come from it.

6. `make signoff` at 848b3f6 in the same build folder found every stage up to date and ran both
   sign-offs and the nine own checks in 63 minutes: SIGNOFF PASS on the slice, SIGNOFF OPEN on the
   top (28 passed, `size` open), every own check passing, and the same figures in the run record.
   From an empty build folder, `make signoff` at ab00411 (runs `slice-route-21` and `top-route-23`)
   repeated `slice-route-20` and its SIGNOFF PASS, and the top's stages through the threshold-voltage
   trim and the flat hold stage's edit figure for figure; it was stopped in that stage's route, so no
   `make signoff` from an empty build folder has yet ended on this layout (`runs/output_store_drain.rst`).

Release 1.0 (commit 0bc3338, runs `slice-route-18` and `top-route-18`, `runs/release.rst`) was
signed off by the sign-off command at both levels under the size limits of its time, but its output
store takes beat 1 of every row from macro read data that the kit's model of fakeram_256x128 no
longer drives (design review C1). It is replaced by the layout above.

What is open:

- The top's own logic is about three times the requirement's 16,000 cells, so sign-off's `size`
  check fails and the top is SIGNOFF OPEN (`signoff/pending`, specification section Sizes).

Thin items and their next steps:

- The top's func setup at SS is +3.8 ps in sign-off (`top-route-22`), on paths of 19 levels from
  the scheduler's `order_pending[1]` into `wait_flight[0][45]`. Next step: retime the scheduler's
  wait and eligibility logic one stage earlier, an RTL change after freeze that gives setup margin
  the ECO and trim cannot.
- Flat, `alu_ready` is thin both ways (`top-route-22`): setup +1.6 ps at SS from `alu_ready[3]`
  into slice 3's output clock gate enable, and capture hold +1.1 ps at FF from `alu_ready[0]` into
  slice 0's `alu_valid`. Inside the slice each port drives a short hold path and a long setup path,
  so a buffer at the top costs the one what it gives the other. The flat hold stage left slice 0's
  input, whose flat setup would have fallen to 5.0 ps, and underestimated the setup cost on slice
  3's by 6.1 ps. The new buffer's nets carry no extracted parasitics in the stage's edit session,
  so its estimate left out their wires; whether that accounts for all of the 6.1 ps was not measured.
  Next steps: estimate the new nets' wires in the stage, and give the short path its hold delay
  inside the slice, behind the fork.
- The top's testbench runs `random` with one seed, since the bench is at its limit of twelve runs
  (the former `ready` run is now the last four epochs of `random`). Next step: a second seed inside
  the same run.

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels with its changes after freeze, both
testbenches from the specification with macro models that give the kit's read data (every run
passes, coverage 100% with no exclusion, and the mutant bars are met at both levels), the Python
model, the constraints of both levels in the three modes, and both levels from RTL to GDS with every
sign-off check but the top's `size` passing and every own check passing (`top-route-22`). The ECO
rounds route only the nets they touched where those are at most a tenth of the routed nets. In
`top-route-21` the second round routed its 3,398 touched nets so, and the first routed every net.
The flat hold stage routed its 48 touched nets so in `top-route-22`.

Open: the top's size.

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
on), runs `signoff run` on each, slice first, and then the project's own checks. Its exit status
follows the sign-off command's, which is 0 for SIGNOFF OPEN as well as for SIGNOFF PASS, so only
the verdict lines of its output tell whether a level is signed off. It takes hours and runs outside continuous integration.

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
