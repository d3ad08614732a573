# Haven-GVE

Haven-GVE is the GEMV reduction and broadcast engine of an HBM-PIM host
controller, in ASAP7 at 1.06 GHz (943 ps). One engine serves four HBM3
channels: it splits each tile over the channels, broadcasts the INT8 vector
into the banks' input buffers, issues MAC commands and column reads under
tFAW, tRRD and tCCD, and sums the banks' INT32 partial sums. Four hardened
channel slices (`gve_slice`, placed four times) line the south edge of an
L-shaped die, and the shared top (`gve_top`) holds the AXI4-Lite register
file, the vector and result buffers and the adder tree. The design has 40 SRAM
macros.

![Placed top level: the four slices along the south edge, the west leg with
its four SRAMs, the bus channel and the notch](runs/pictures/gve_top_placed.png)

The picture is the top after detailed placement (run `top-route-15`, commit
`72d4e23`): slices in
light blue, SRAMs in orange, standard cells in dark blue (the channel ports'
buffers in the band under the slices), the notch in dark grey and the bus
channel in light grey.

**Status: no level is signed off on the current RTL.** Commit `5c4399d`
changed the RTL of both levels (the top's port handshakes and done events
across a core reset, eight lane-valid registers in the slice, and revision
B's descriptor hold), so both levels were laid out again from an empty build
folder: `slice-route-07` and `top-route-15`, with revision B's ECO `eco-04`
on that slice (`runs/route-12.rst`). Their sign-off runs all fail:

- the slice (`signoff-18`): static IR drop at SS 0.703% on VDD and 0.664%
  on VSS against 0.6%, at the accumulator SRAMs on its east edge; port skew
  50.1 ps against 47.15 ps; clock slew 61.9 ps at TT on the lane-valid
  registers' leaf; one net's slew 325.6 ps against 320 ps. Setup +13.8 ps,
  hold +8.3 ps, routing, DRC and LVS pass.
- the top (`signoff-19`): setup -26.9 ps at SS (slice 3's `seg_ready` into
  `u_split`), because route repair aims the slices 39 ps late for their
  channel inputs, which this slice's command-ready paths leave 33.6 to 48.4
  ps short; VSS drop 2.663% against 2.4% at SS; port skew 53.1 ps on the
  vector buffer's registers. Hold +4.0 ps, routing, DRC and LVS pass.
- revision B's slice (`signoff-18b`): slack, frozen and equivalence pass,
  192 cells added and none moved; it fails on the IR drop, clocks and slew
  that it takes over from revision A, and mutants stay at 83.3%.
- revision B's top (`signoff-19b`): the slices' lane-valid outputs, which
  missed by 132.8 ps in `signoff-16b`, now meet; it fails on revision A's
  setup path (-31.2 ps) and port skew.

The earlier layouts `slice-route-06` (`signoff-15`) and `top-route-14`
(`signoff-17`) passed sign-off on the RTL before `5c4399d`, with the static
drop judged at TT; the limits now judge it at SS. With the cut layers at
zero and at the kit's values, the slice's extraction writes the same SPEF,
so its views did not change (`runs/route-12.rst`, run `cut-compare`). The
runs were made target by target (`make slice-final`, `make top-final`, `make
slice-revb`, `make top-revb-final`, then `signoff run` on each configuration
and the own checks), not by one `make signoff`; the slice's final layout is
that of its first hold ECO, since the stage's second run (`slew-trial`)
stopped.

## Targets and results

Figures name the commit and the run that made them; the runs are recorded in
`runs/` and their table is `runs/runs.rst`. Sign-off figures are from
`signoff run` on the routed layout with extracted parasitics. The SRAMs have a
typical view only, so every figure that passes through one is an estimate. The
top's sign-off figures rest on the slice's views written from its final
layout with extracted wires.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| function against the reference model, RTL | every bench run passes | 16 of 16 items at the top and 15 of 15 at the slice (12 runs each, `done_reset` in the core-reset run); revision B's own bench 14 of 14 runs | `72d4e23`, signoff-19 and signoff-18; `make eco-bench` | met |
| throughput | at least 7.6 read beats per cycle | 7.82 | `72d4e23`, signoff-19 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `72d4e23`, signoff-19 and signoff-18 | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | top 93.3% and 95% in control; slice 90% and 95% | `72d4e23`, signoff-19 and signoff-18 | met |
| slice size | about 26,000 cells | 30,999 at synthesis; 44,724 placed | `c39ff89`, slice-route-07 | over the estimate, reported |
| top size | about 14,000 cells of its own | 20,911 at synthesis; 36,333 placed | `72d4e23`, top-route-15 | over the estimate, reported |
| setup and hold, slice | 0 at SS; hold 0 at SS, TT and FF | setup +13.8 ps at SS (`pc0_cmd_ready` into a scheduler clock gate); hold +8.3 ps at FF | `c39ff89`, slice-route-07, signoff-18 | met |
| setup and hold, top | 0 | setup -26.9 ps at SS, 107 endpoints (slice 3's `seg_ready` into `u_split`); hold +8.4 ps at SS, +4.0 ps at FF | `72d4e23`, top-route-15, signoff-19 | open |
| port skew | at most 5% of the period at the port registers | slice 50.1 ps; top 53.1 ps at SS (`u_vecbuf`'s beat address) | signoff-18, signoff-19 | open |
| cross-level clock skew | within 5% of the period (47 ps) | 38.2 ps at SS (slice 3) | `72d4e23`, `make clock-report` on top-route-15 | met |
| slice routing | no violation, no overflow | no overflow; route repair's detailed route left one spacing marker (`net218` to VDD on M3), outside the macro pins; sign-off's routing and DRC checks pass | `c39ff89`, slice-route-07 | open: one router marker |
| top routing | no violation, no overflow | no overflow in any macro channel; detailed routes clean (`make route-report`) | `72d4e23`, top-route-15 | met |
| slice utilization | 52% | 55.9% routed (`make targets`) | `c39ff89`, slice-route-07 | open: 0.9 points over the 3-point band |
| top logic utilization | 54% | 53.3% routed (`make targets`) | `72d4e23`, top-route-15 | met |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 2.18% slice, 5.38% top | `make targets` on top-route-15 | met |
| IR drop at SS | slice 0.6%, top 2.4%, sum 3% per rail | slice VDD 0.703%, VSS 0.664%; top VDD 2.267%, VSS 2.663%; sums 2.970% and 3.326%; estimates, since the SRAMs' power is only what their views state | signoff-18, signoff-19, `make targets` | open |
| slew | 320 ps | 325.6 ps at 5 pins of one slice net | signoff-18 | open |
| DRC and LVS | clean | both levels: lvs 7 of 7 items, drc 3 of 3 items (the top on the deck's sample of windows) | signoff-18, signoff-19 | met, the top's DRC on a sample |
| sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL on ir, clocks and electrical; 25 checks pass; recorded | `c39ff89`, slice-route-07, signoff-18 | open |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on slack, ir, clocks and levels; 25 checks pass; recorded | `72d4e23`, top-route-15, signoff-19 | open |
| sign-off, revision B slice | SIGNOFF PASS, at most 250 cells added and moved | SIGNOFF FAIL on ir, clocks and electrical, which it takes over from revision A, and mutants 83.3% (25 of 30, at least 85%; the revision B survivor changes only the accumulator write masks, which show at no port); 25 checks pass, slack (setup +7.2 ps, hold +8.2 ps), frozen and equivalence among them; 192 added, 0 moved; recorded | `4eb0455`, eco-04, signoff-18b | open |
| sign-off, revision B top | SIGNOFF PASS, nothing of the top's own changed | SIGNOFF FAIL: slack open (setup -31.2 ps at SS, 129 endpoints, slice 3's `seg_ready` into `u_split` as in revision A; the slices' `res_lane_valid` arcs now within 1 ps of revision A's, where signoff-16b missed by 132.8 ps on them), clocks (port skew as revision A), levels open, and power and ir could not run because the revision B slice's own sign-off emptied its report while this run read it; a run of those two alone on the same layout: power passes, ir VSS 2.663% as revision A; 25 checks pass, frozen (nothing of the top changed), bench, equivalence, drc and lvs among them; recorded | `4eb0455`, top-route-15 with revision B's slices, signoff-19b | open |
| flat timing across the hierarchy | 0 | with sign-off's SDC of each mode and corner: setup -42.8 ps at SS (func), TNS -4,199 ps; +184.7 ps at FF; hold +8.4 ps at SS and +4.0 ps at FF; shift met | `make flat-sta` on top-route-15 | open |
| scan shift through every chain | every chain shifts | every chain of both levels shifts with no mismatch on the final netlists (2 in the slice, 9 at the top) | `make scan-sim` on top-route-15 | met |
| four-state simulation | no control output unknown after reset | none unknown on the RTL and on the synthesized netlists (`make xcheck`); on the final netlists (`make xcheck-final`) the check's tile does not end within 4,000 cycles with the top's final netlist, not yet traced | `72d4e23`, top-route-15 | met on RTL and synthesis; final netlists open |
| outline | about 478 x 222 um | 534.006 x 264.924 um, with a 12-row port band under the slices | `f24400e`, top-route-04 | larger: the slice is 123.9 x 148.2 um |

## RTL freeze

The RTL is frozen at commit `93846a4` (both levels). Later RTL changes need a
reason from a report, a review or a failing test. The changes of this pass,
each with the report that asked for it:

- `u_split` and `u_resbuf` no longer feed `seg_ready` and `vu_res_ready` into
  clock-gate enables. Their data gates open for every word that could load,
  and ready selects between the new word and the held one in the registers' D
  path, so the protocol and throughput stay as they were (run `top-route-01`,
  tree stage: `-278.1 13 u_slice3/seg_ready -> u_split/u_spare1_gate.u_icg/ENA`
  and `-222.0 4 vu_res_ready -> u_resbuf/u_output_gate.u_icg/ENA`). The top's
  synthesized netlist grew by 506 cells.
- The assertions of both levels are armed by `gve_check_arm` only once the
  reset has been seen, through a register whose declared start value is 0
  (run `signoff-01`, gatesim: `gve_tree.v:197` fired from every random start
  before reset; at the top, `gve_slice.v:364` did the same). Only the
  assertions read it, and synthesis removes it with them.

The two ready ports still arrive late at the top, now at the registers' D
pins: see the top's slack in `runs/signoff-03.rst`.

Two design bugs changed the RTL again, each with a test of the bench that
failed before the change and passes after it:

- DONE missed a tile whose last result left as a core reset took effect
  (`done_reset`: 5 of 8 cases missed). The top's port handshake registers
  now take their reset a cycle ahead of the logic behind them, which takes a
  third synchronizer stage in step with the slices, and the done events and
  the AXI phase are cleared by the AXI reset alone (`5c4399d`).
- Revision B's slice gave a tile's last group the lane-valid bits of the
  descriptor taken two tiles later (`tile_overlap`, slice-alone bench: both
  sequences failed). Revision B holds a retired descriptor slot until its
  last group has been sent, and sets the lane-valid bits at the registers'
  inputs; revision A keeps one register for each lane-valid output for this
  (`d419ec3`, `5c4399d`).

The hold ECO's slew step of run `slew-trial` did not route clean and is not
in the flow.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off: only its SIGNOFF PASS signs a level off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, the KLayout Python module
(`$PYTHON_EXE`), and the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, read where they lie. `make model` also needs
Debian's `rumur`, which its makefile installs.

Where `signoff` does not measure a target, the project's own scripts do. They
are listed in the table under Use, each with a target that feeds it a spoiled
input and requires it to fail.

## Use

| command | what it does |
|---|---|
| `make test` | the CI test run: bench, coverage and mutants at both levels, the flow through the slice's global placement with its checks, early sign-off at both levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on the slice and then the top, then the own checks below; `build/signoff/summary.txt` lists each step's exit status |
| `make slice-final` | the slice to GDS, and its LEF and Liberty views for the top |
| `make top-final` | the top to GDS, on the slice's views, with the slices' GDS merged |
| `make slice-place`, `make top-place` | each level through detailed placement, with the floorplan check |
| `make scan-sim` | pushes a pattern through every scan chain of the final netlists (slice alone, and the top with its four slices) and checks it at `scan_out` |
| `make xcheck` | a four-state simulation in Icarus of the top, on the RTL and on the netlists, in which no control output may be unknown after reset |
| `make flat-sta` | flat timing of the top with its four slices as netlists, each level's SPEF and sign-off's SDC of each mode and corner (which names the top's own reference registers), SS and FF, both modes; run it after both levels' sign-off |
| `make targets` | utilization per level, the channels between slices, the SLVT share and the sum of the two levels' IR drop |
| `make route-report` | global-route overflow in macro channels and routing violations at macro pins, per level |
| `make clock-report` | insertion delay and skew of each level's tree, and the skew between the top's registers and the slices' |
| `make model` | the Murphi models of the command ordering and the accumulate pipeline (outside CI) |
| `make pictures` | the layout pictures in `runs/pictures/` |

Each own check has a `-bad` target (`make scan-sim-bad` and so on) that feeds
it a spoiled input from `tests/cases/` and requires it to fail.

A `signoff run` of the top needs about 35 GB of memory at its peak; an earlier
run beside two detailed routes was stopped by the kernel, so run it alone.

`build/` holds every generated file and is never committed; make it a link to
a folder of your own to keep results between checkouts. A stage reruns only
when the content of its inputs changes, including the thread count.
`NUM_THREADS` (default 8) pins the threads of every tool; the runs of the
first pass to GDS used 8, the placement runs before it 4.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review, model checking, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | the reference model and the Murphi models |
| `tb/` | the testbench |
| `constraints/` | the flow SDC and the `func` and `shift` sign-off modes of each level |
| `flow/` | the Tcl flow library, synthesis, and the setup, floorplan, power, place, scan, clock and ECO scripts of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, the floorplan check, GDS streaming, the own checks and the layout picture |
| `tests/` | deliberately bad inputs that the checks must reject (`tests/cases/`), and the own simulations' benches |
| `runs/` | the table of runs, their records and the layout pictures |
