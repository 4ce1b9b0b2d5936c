# Register store of a shading cluster

This repository holds the unified register store of one shading cluster of a mobile GPU: the
temporaries, primary attributes and outputs of sixteen 16-pixel tasks, with operand collection,
write-through, attribute writes, an output store that drains a 32x32 tile, APB3 registers and a
memory BIST over its 40 SRAM macros. It is built in ASAP7 for 1066 MHz as a top level,
`register_store`, and four instances of the hardened partition `store_slice`, each serving four of
the 16 pixel lanes. RTL is SystemVerilog; the flow is the project's own Yosys and OpenROAD Tcl,
driven by make.

![register_store routed](doc/register_store_routed.png)

*`register_store` as routed in run `top-route-18` (`make LEVEL=register_store picture-final`): the four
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
The figures of this table come from `slice-route-18` and `top-route-18`, the runs that release 1.0
is made of (`runs/release.rst`), at commit f2aaa86. The RTL was frozen at commit 9007eaa (see the
specification, RTL freeze). Five changes after freeze give their reasons in their commits: b4f516f
takes the attribute and tile ports off the clock gates' enables (`top-cts-2`); 4af2bcb gives the
tile port a beat buffer that `tile_ready` reaches at five registers and the slices' attribute buses
send registers of their own (`top-route-7`, flat timing); 76c91fb registers the slices' `rd_` and
`cmp_` reports on arrival at the top, so the slices are clocked at the top's mean; 8dea54f gives the
`iss_` registers a data enable in place of a clock gate (`top-route-8`). `runs/top_closure.rst`
records the rebuild on them.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| throughput, eight-task mix | at least 0.85 IPC | 0.893 at 4 collector entries (0.898 at 6, 0.899 at 8) | `ipc-sweep-3`; sign-off `bench` of `top-route-18` 0.893 | met in RTL simulation |
| conflict-free stream | at least 0.95 IPC (design review) | 0.996 | `ipc-sweep-3`; sign-off `bench` of `top-route-18` | met in RTL simulation |
| latency, slice port to ALU port | at most 5 cycles | 4 cycles | slice testbench `+test=latency`; sign-off `bench` of `slice-route-18` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in `slice-route-18` and `top-route-18` | met |
| slice cells | about 23,000 | 24,488 at synthesis, 25,319 placed, 27,868 routed | `slice-route-18` | met at synthesis within sign-off's 1.5 times (4 collector entries, the nearest count in the 4 to 8 range) |
| top's own cells | about 16,000 | 47,102 at synthesis, 51,518 placed (`top-place-3`), 59,129 routed | `top-route-18` | missed (`signoff/pending`) |
| cluster as placed | about 108,000 cells and 40 SRAM macros | about 152,800 cells (four slices of 25,319 and the top's 51,518) and 40 macros | `slice-route-18`, `top-place-3` | missed |
| slice utilization | 56%, fixed at RTL freeze | 56.40% placed, 59.0% routed; die 12,707 um2 (at most 12,708) | `slice-route-18` | met |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +16.5 ps at SS, hold +5.9 ps at FF; release run SIGNOFF PASS, 29 checks | `slice-route-18` | met |
| top setup and hold, every mode | no violation at SS and FF | setup +4.4 ps at SS in func, hold +8.0 ps at FF in shift and capture; met in every mode and corner (sign-off) | `top-route-18` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` at f2aaa86; release run (`signoff run --release`) SIGNOFF PASS, 30 checks (its record check matching the figures that the make recorded) | `top-route-18` | met; not from an empty build folder (see Release 1.0) |
| SLVT share | at most 32% of cells | 0.71% (slice), 1.37% (top) | `slice-route-18`, `top-route-18` | met |
| hold buffers | under 8% of cell area | 4.84% (slice), 3.63% (top) | `slice-route-18`, `top-route-18` | met |
| channels between slices | at most 10 um | 6.21 um | `top-route-18` | met |
| static IR drop, slice | 0.4% at the workload (sign-off) | 0.31% on VDD | `slice-route-18` | met |
| static IR drop, top | 2.0% at the workload (sign-off) | 0.83% on VDD, 0.69% on VSS, 6 x 6 bumps | `top-route-18` | met |

The project's own checks (`make check-NAME`, each writing `build/checks/NAME.rpt`; the reports of
`make signoff` on `slice-route-18` and `top-route-18` are copied to `runs/checks/`):

| check | target | result | state |
| --- | --- | --- | --- |
| `flat_timing` | every mode at SS and FF, both levels flat, chain crossings between shift groups, capture with the five scan groups clocked apart | `top-route-18`: func setup +4.4 ps at SS and hold +6.0 ps at FF; shift and capture hold +6.0 ps at FF; the four crossings between shift groups hold by 1,538.2 ps or more at FF; with the groups clocked apart, top into slices 0 to 3 +20.4, +13.3, +20.6, +25.2 ps and slices into the top +43.2 ps or more at FF. `top-route-17` (the clean run): -2.6 ps at FF in shift and capture on one scan wire, all else as above. Earlier: `top-route-14` capture -9.5 ps at FF | met in `top-route-18`; open in `signoff/pending` until a run from an empty build folder passes |
| `shift_simulation` | every chain, staggered edges, final netlist | 25,333 flops in 16 chains of 1,582 to 1,587, 0 mismatches | met |
| `reset_simulation` | no control output unknown after reset, Icarus | 0 unknown at both levels | met |
| `netlist_bist` | BIST passes on the final netlist and reports injected faults | clean run and two faults at both levels | met |
| `peak_ir` | 3% at 1.25 times the `func` and `shift` peaks, shared 0.5% slice and 2.5% top | slice 0.31% `func`, 0.05% `shift`; top 0.95% on VDD and 1.06% on VSS in `func`, 0.17% in `shift` | met |
| `slice_utilization` | 56% of the placed scan netlist | 56.40% | met |
| `channel_width` | at most 10 um | 6.21 um | met |
| `slvt_share` | at most 32% | slice 0.71%, top 1.37% | met |
| `hold_buffer_share` | under 8% | slice 4.84%, top 3.63% | met |

Each check was seen to fail on a bad input, made as its `checks/NAME.mk` describes; `flat_timing`'s
capture analysis with the groups clocked apart failed on a SPEF with one clock leaf's capacitance
raised 300 times. On the inputs of `top-route-14`, `flat_timing` also failed on a copy of the
slice netlist with the hold buffer on `alu_ready` removed: func hold -33.3 ps at FF, where the
routed netlist held by 5.9 ps (`doc/verification.rst`). In `top-route-17` it failed on a real
miss, the scan wire hold path that the sign-off's `slack` check also found (`runs/release.rst`).

## Release 1.0

Release 1.0 is commit 0bc3338 with the runs `slice-route-18` and `top-route-18`
(`runs/release.rst`). Its `make signoff` ran at f2aaa86; 0bc3338 changes only the hand-off check's
clock (step 4). After it, one commit narrows the trim's rule for hold paths with no logic cell (a
cell is listed only where its own swap raises its own hold slack; on `top-route-17`'s second ECO
database the list is the same), and the others change only this README, the records and the notes.

How it was made:

1. `make signoff` at ef51921 in a fresh clone beside the locked limits, from an empty build folder,
   with nothing resumed (`slice-route-18`, `top-route-17`). The slice: SIGNOFF PASS (28 checks).
   The top: SIGNOFF FAIL, 28 checks passed, `slack` failed on one path, shift and capture hold at FF
   -2.6 ps on the scan wire from `u_apb_regs.u_core.tile_count[2]` to `u_apb_regs.prdata[3]`;
   `check-flat_timing` failed on the same path alone, and every other own check passed.
2. Commits bb8aaf2 and f2aaa86: the threshold-voltage trim, the last stage that changes a cell, now
   gives such a path's launch register its RVT twin, where that raises the least hold slack at its
   pins (-2.6 to +8.0 ps) and its setup in func keeps the stage's guard.
3. `make signoff` at f2aaa86 in a second fresh clone beside the locked limits, whose build folder
   held a copy of the first run's stages. Make ran again only what the change reached: the trim,
   the finish and the GDS of the top (`top-route-18`), then both sign-offs with `--record` and
   every own check. The slice's stages were not run again (`slice-route-18`).
4. `signoff run --release` on both levels at f2aaa86, each with its own output folder; `make handoff
   HANDOFF_RUN=top-route-18 HANDOFF_SLICE_RUN=slice-route-18 HANDOFF_SOURCE=<that build folder>`
   in a third fresh clone at f2aaa86, and `make handoff-check` there. The check failed one item, the
   order of clock-to-output over the corners, because it timed the views with an ideal clock, which
   takes each view's own clock tree path value off the arrival; commit 0bc3338 propagates its
   clock, and the check then passed (`runs/release.rst`).

Results: in the make at f2aaa86 both levels gave SIGNOFF PASS with `--record` (slice 28
checks, top 29), every own check passed and the make ended with exit 0. The release runs gave
SIGNOFF PASS for the slice (29 checks) and for the top (30 checks). `make handoff-check` at 0bc3338
gave `handoff_check PASS`, 35 of 35 items, on the hand-off made at f2aaa86.

What the release holds:

- Views of both levels, written by `make handoff` into `build/handoff/` (not committed, since they
  are generated): GDS, LEF abstract, routed netlist, SPEF, Liberty at SS, TT and FF with the clock
  insertion delay of each, SDC of `func`, `shift` and `capture`, and the peak IR report; the
  read-back report of `make handoff-check`.
- Pin order: `handoff/register_store_pins.txt` and `handoff/store_slice_pins.txt`, generated by
  `flow/pin_order.tcl` from `top-route-18` and `slice-route-18`.
- Constraints: `constraints/` (the three modes of each level and the shared budgets).
- Notes: the Register store specification, interface and integration notes, the verification
  notes and the design review (`doc/`).
- Reports: the sign-off figures in `runs/signoff.csv`, the own checks' reports in `runs/checks/`,
  the records in `runs/`, and the layout picture above.

What is open:

- Release 1.0 does not meet the project's own rule that its sign-off comes from one `make
  signoff` from an empty build folder: `top-route-18` resumed at the trim from the stages of the
  clean run `top-route-17`, whose sign-off failed by one 2.6 ps hold path. By that rule the design is not yet
  signed off, although the sign-off command gives SIGNOFF PASS at both levels of release 1.0. The stages before the trim
  have the same inputs at f2aaa86 as at ef51921 (make found them up to date by content), and the
  flow repeated its figures at its fixed thread counts (`slice-route-18` gave `slice-route-17`'s
  exactly), so a clean run at f2aaa86 is expected to give `top-route-18`, but it has not been run. The next step is that run (about three and a half hours).
- `signoff/pending` keeps its row for `flat_timing`, with `top-route-17`'s miss and
  `top-route-18`'s result, until a make signoff from an empty build folder passes it.

Thin items and their next steps:

- The top's func setup at SS is +4.4 ps in the flow's final report, in sign-off and flat
  (`top-route-18`). The worst path runs inside the task scheduler (`written_valid[0]` to
  `eligible[5]`, 22 levels), and the worst port path from the beat buffer's head pointer
  (`u_output_store.head_beat`) into `tile_data[95]` meets setup by 5.6 ps through seven levels. Next
  step: decode the beat buffer's read select from registers (a one-hot copy of the head pointer),
  an RTL change after freeze, and retime the scheduler's eligibility from the written flags one
  stage earlier; either gives setup margin that the ECO and trim cannot.
- The top's testbench runs `random` with one seed, since the `ready` run took the second seed's
  place at the bench's limit of twelve runs. Next step: a longer `random` run with a second seed
  inside the same run, so that the count of runs stays at twelve.

## What is closed and what is open

Closed: the interface, the full-size RTL of both levels with its changes after freeze, both
testbenches from the specification (every run passes, coverage 100%, and the mutant bars are met
at both levels), the Python model, the constraints of both levels in the three modes, and both
levels from RTL to GDS, signed off by the sign-off command at both levels in release 1.0 as above.
The capture clocks of the slices are balanced to their func offsets at SS and FF on global routes
(`runs/capture_clock_balance.rst`); the ECO's slew margin of 15% took the top's `electrical` check
from one failing net in `top-route-16` to a pass in `top-route-17` and `top-route-18`. The ECO
rounds route only the nets they touched where those are at most a tenth of the routed nets (the
slice's round); at the top the router stopped on pin access with the other wires kept, so the top's
rounds route every net. The threshold-voltage trim reads its slack by path search, and its log
agrees with the next extraction (+4.4 ps at SS in `top-route-18`).

Open: a `make signoff` from an empty build folder at the release commit, as above.
The top's testbench runs `random` with one seed.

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
