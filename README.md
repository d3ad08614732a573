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

**Status: the slice is signed off on the current RTL (`signoff-21`, SIGNOFF
PASS); the top and revision B are not.** Commit `5c4399d` changed the RTL of
both levels, and `slice-route-07` and `top-route-15` failed sign-off
(`runs/route-12.rst`). This pass (`runs/route-13.rst`) read each failure's
cause and changed the flow:

- the slice's macro grid puts M5 straps 0.675 um apart over the SRAMs (the
  drop at SS lay in the M4-to-M5 vias), a slow clock net's far sinks get a
  copy of its driver, slew is repaired again after route repair's timing
  repair, the hold ECO routes again the nets that route repair left with
  markers and lifts every late port register (through any logic, as sign-off
  counts them), and a second hold ECO mends hold after the lifts;
- the slice's channel budgets are 440 ps in and 422 ps out, for the top's
  band buffer (42 ps) and the margin that the top keeps on the command-ready
  inputs, which had made the top clock the slices up to 48 ps late;
- the top's M7 straps repeat every 4.32 um, 31 to a slice pitch, with each
  slice's middle between its two rails (sign-off feeds a slice's current at
  the middle of its M6 pins), and route repair lifts late port registers;
- the four-state check takes registers from Liberty stand-ins, so the routed
  clock trees no longer race in zero delay.

`slice-route-08` passes sign-off: setup +6.7 ps, hold +7.3 ps, IR drop at
SS 0.439% on VDD and 0.450% on VSS, port skew 46.6 ps, clock slew 46.7 ps,
routing, DRC and LVS. The top laid out on its views (`top-route-16`) still
misses setup by 24.9 ps on slice 3's `seg_ready` into `u_split`'s spare
registers, which their gated tree clocks about 80 ps early, and its hold
ECO stopped with 2 nets unrouted; revision B's ECO on the new slice
(`eco-05`) left 64 router markers. Neither is signed off
(`runs/route-13.rst`). The runs were made target by
target (`make slice-final`, `make top-final`, `make slice-revb`, then
`signoff run` on each configuration), not by one `make signoff`.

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
| setup and hold, slice | 0 at SS; hold 0 at SS, TT and FF | setup +6.7 ps at SS (`pc0_cmd_ready` into a scheduler clock gate, on the 440 ps channel budget); hold +7.3 ps at FF | `79bec04`, slice-route-08, signoff-21 | met |
| setup and hold, top | 0 | top-route-15 (signoff-19): setup -26.9 ps at SS (slice 3's `seg_ready` into `u_split`'s spare registers), hold +4.0 ps at FF; top-route-16 (flow, after its timing ECO): setup -24.9 ps on the same path with slice 3 aimed only 1.9 ps late, and hold -39.9 ps at FF from `vu_vec_valid` into the lifted beat address registers; its hold ECO stopped with 2 nets unrouted | `72d4e23`, signoff-19; `79bec04`, top-route-16 | open |
| port skew | at most 5% of the period at the port registers | slice 46.6 ps at SS (0 of 1,568 over); top: see its sign-off row | `79bec04`, signoff-21 | met in the slice |
| cross-level clock skew | within 5% of the period (47 ps) | 38.2 ps at SS (slice 3) | `72d4e23`, `make clock-report` on top-route-15 | met |
| slice routing | no violation, no overflow | no overflow; route repair's detailed route left 11 markers on 6 nets at the west end of the port band, which the hold ECO routed again with no marker left; sign-off's routing and DRC checks pass | `79bec04`, slice-route-08 | met |
| top routing | no violation, no overflow | no overflow in any macro channel; detailed routes clean (`make route-report`) | `72d4e23`, top-route-15 | met |
| slice utilization | 52% | 55.9% routed (`make targets`) | `c39ff89`, slice-route-07 | open: 0.9 points over the 3-point band |
| top logic utilization | 54% | 53.3% routed (`make targets`) | `72d4e23`, top-route-15 | met |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 2.18% slice, 5.38% top | `make targets` on top-route-15 | met |
| IR drop at SS | slice 0.6%, top 2.4%, sum 3% per rail | slice VDD 0.439%, VSS 0.450% (signoff-21); top: see its sign-off row (the power-stage analysis of run ir-top read 11.5 mV on VSS, 1.83%, with the new M7 straps); estimates, since the SRAMs' power is only what their views state, and sign-off adds the specification's 3 mW a macro to its Liberty power (8.84 mW an accumulator SRAM) | signoff-21, ir-top | met in the slice |
| slew | 320 ps | slice 297.0 ps at SS | `79bec04`, signoff-21 | met in the slice |
| DRC and LVS | clean | both levels: lvs 7 of 7 items, drc 3 of 3 items (the top on the deck's sample of windows) | signoff-18, signoff-19 | met, the top's DRC on a sample |
| sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; recorded | `79bec04`, slice-route-08, signoff-21 | met |
| sign-off, top | SIGNOFF PASS | top-route-15: SIGNOFF FAIL on slack, ir, clocks and levels (signoff-19); top-route-16 on the signed-off slice not yet signed off | `72d4e23`, signoff-19; `79bec04`, top-route-16 | open |
| sign-off, revision B slice | SIGNOFF PASS, at most 250 cells added and moved | on slice-route-07 (signoff-18b): SIGNOFF FAIL on revision A's ir, clocks and electrical, mutants 83.3%, 192 added, 0 moved; on slice-route-08 the ECO (eco-05) placed its 192 cells but its detailed route left 64 markers after three rounds, so it has no layout | `4eb0455`, signoff-18b; `79bec04`, eco-05 | open |
| sign-off, revision B top | SIGNOFF PASS, nothing of the top's own changed | signoff-19b on top-route-15: SIGNOFF FAIL on revision A's setup path (-31.2 ps) and port skew, the slices' lane-valid arcs within 1 ps of revision A's; not run in this pass, since neither revision B's slice nor the top was laid out | `4eb0455`, signoff-19b | open |
| flat timing across the hierarchy | 0 | with sign-off's SDC of each mode and corner: setup -42.8 ps at SS (func), TNS -4,199 ps; +184.7 ps at FF; hold +8.4 ps at SS and +4.0 ps at FF; shift met | `make flat-sta` on top-route-15 | open |
| scan shift through every chain | every chain shifts | every chain of both levels shifts with no mismatch on the final netlists (2 in the slice, 9 at the top) | `make scan-sim` on top-route-15 | met |
| four-state simulation | no control output unknown after reset | none unknown on the RTL, the synthesized netlists and the final netlists of top-route-15 with slice-route-07 (262 cycles), with registers from Liberty stand-ins (`xcheck-trace`) | `ada981c` | met; final netlists of this pass: see the own checks |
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
