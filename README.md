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

The picture is the top after detailed placement (run `top-route-07`): slices in
light blue, SRAMs in orange, standard cells in dark blue (the channel ports'
buffers in the band under the slices), the notch in dark grey and the bus
channel in light grey.

**Status: revision A, sixth pass through routing. The slice is signed off;
the top is not.** `make signoff` has run from end to end (`signoff-11`,
commit `38a094e`, `runs/signoff-11.rst`): from an empty build folder it
built both levels to GDS in about four hours, signed the slice off again
(SIGNOFF PASS, the same recorded figures as `signoff-05`), ran the top's
sign-off and the own checks. The top's layout and recorded figures repeat
`top-route-07` and `signoff-09`. The top's sign-off is a SIGNOFF FAIL: ir,
drc and lvs failed only on pending rows that had nothing left to fail under
(the rows are removed; lvs and ir then pass alone on the same layout, the IR
drop 1.905% on VDD and 2.237% on VSS), and four checks stay open: setup
-98.6 ps at SS, all on one input (`vu_res_ready` into `u_resbuf`'s output
registers, whose select tree starts 55 um from them), slew and the `pc`
ports' missing buffers (electrical), port skew 48.0 ps against 47.15 and
clock slew 64.4 ps against 60 (clocks), and one M2 marker at the notch
(routing). The RTL is frozen (section RTL freeze).

## Targets and results

Figures name the commit and the run that made them; the runs are recorded in
`runs/` and their table is `runs/runs.rst`. Sign-off figures are from
`signoff run` on the routed layout with extracted parasitics. The SRAMs have a
typical view only, so every figure that passes through one is an estimate. The
top's sign-off figures of `signoff-07` rest on the slice's views written from
its final layout with extracted wires (`signoff-05`).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| function against the reference model, RTL | every bench run passes | 12 of 12 at both levels | `93846a4`, signoff-03, and CI | met |
| throughput | at least 7.6 read beats per cycle | 7.82 | `93846a4`, signoff-03 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels (one exclusion at the top, with its reason) | `93846a4`, signoff-03 and its top run | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 19; slice 27 and 19 | `93846a4`, signoff-03 and its top run | met; survivors in `runs/bench-02.rst` |
| slice size | about 26,000 cells | 30,992 at synthesis, 44,737 placed with scan, tree and repair buffers | `71e86e9`, slice-route-03 | over the estimate, reported |
| top size | about 14,000 cells of its own | 20,927 at synthesis | `93846a4`, top-route-03 | over the estimate, reported |
| setup slack, slice | 0 at SS, both modes | +9.4 ps at SS (func), +3,893 ps (shift, 5 ns); +184.2 ps at TT | `71e86e9`, signoff-05 | met |
| hold slack, slice | 0 at SS, TT and FF | +0.3 ps at FF, +4.4 ps at SS, +5.2 ps at TT | `71e86e9`, signoff-05 | met, with 0.3 ps of margin |
| setup and hold, top | 0 | setup -98.6 ps at SS (func): 54 of 18,081 endpoints miss, 3.735 ns in all, every one `vu_res_ready` into `u_resbuf`'s `vu_res_data` registers (the flow's own report after its timing ECO: -102.6 ps on the same path); hold +3.1 ps | `38a094e`, signoff-11 (the layout of top-route-07; signoff-09 recorded the same figures) | open: setup; hold met |
| cross-level clock skew | within 5% of the period (47 ps) | 17.5 ps at SS (slice 2), 25.4 ps at FF (slice 1), on the top's final layout with extracted wires; the slice measured from its clock pin without a port driver, as its views are | `38a094e`, signoff-11, `make clock-report` (the same figures as on top-route-07) | met |
| slice routing | no violation, no overflow | 3 global-route overflows, clean after seven detailed rounds; after route repair a clean detailed route; no router violation at sign-off | `71e86e9`, slice-route-03, signoff-05 | met in detailed routing; overflow reported |
| top routing | no violation, no overflow | global route after repair: 53 markers on 52 gcells, overflow 69, 43 of the gcells in macro channels (38 in the strip between `u_slice0` and the west leg's `u_vecbuf/u_half1`), by `make route-report` pointed at that stage; the first detailed route clean after eight rounds; route repair's detailed route 1 marker (M2 spacing of `net17221` to the notch's obstruction at (174.992, 197.559) um), not at a macro pin; the route repair's incremental global route reports no overflow, so `make route-report` reads it as not measured | `38a094e`, signoff-11 | open |
| slice utilization | 52% | 54.9% routed, by `make targets` (51.0% placed) | `38a094e`, signoff-11; `71e86e9`, signoff-05 | met, within 3 points |
| top logic utilization | 54% | 52.4% routed, by `make targets` | `38a094e`, signoff-11 | met |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 1.89% slice, 2.40% top | `38a094e`, `make targets` in signoff-11 | met |
| IR drop, sum of levels | at most 3% per rail | VDD 0.569% slice + 1.905% top = 2.474%; VSS 0.538% + 2.237% = 2.775%, fed from the bumps, on the denser M8 and M9 grid of `3e26e2c`; estimates, since the SRAMs' power is only what their views state | `38a094e`, `make targets` in signoff-11 | met |
| DRC and LVS, slice | clean | clean | `71e86e9`, signoff-05; `0617528`, signoff-06 | met |
| DRC and LVS, top | clean | lvs 0 of 39,342 nets open, 0 shorts (`--only lvs,ir`, with the stale pending row removed); drc: its 3 judged items pass, on the deck's sample of 292 of 1,458 windows | `38a094e`, signoff-11 | met, DRC on a sample |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass; frozen, antenna, rebuilt, levels, goals, faults and record not applicable | `71e86e9`, signoff-05; `0617528`, signoff-06 (the same layout, GDS without dates); `1b59b19`, signoff-10, and `38a094e`, signoff-11 (built again from an empty build folder by `make signoff`, the same recorded figures) | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; ir, drc and lvs failed only on pending rows with nothing left under them (rows removed; `--only lvs,ir` then passed both on the same layout); open: slack, electrical (slew up to 0.458 ns against 0.32 on 8 pins; 2,061 `pc` ports without a buffer), clocks (port skew 48.0 ps against 47.15; clock slew 64.4 ps against 60 on 3 pins), routing (1 marker); recorded | `38a094e`, signoff-11 | open |
| flat timing across the hierarchy | 0 | every net annotated; setup -120.6 ps at SS (func; `vu_res_ready` into `u_resbuf/vu_res_data[19]`, the path that sign-off reads at -98.6 ps), +68.6 ps at FF; hold -16.6 ps at SS (`u_slice2/u_sched0/skid_full`) and -12.2 ps at FF (`u_slice3/u_accum1/data_q[24]`, TNS -517.1 ps); shift setup +2,693.8 ps | `38a094e`, `make flat-sta` in signoff-11 | open |
| scan shift through every chain | every chain shifts | both slice chains (3,966 flops each) and the top's nine chains (39,069 flops) shift with no mismatch on the final netlists | `38a094e`, `make scan-sim` in signoff-11 | met |
| four-state simulation | no control output unknown after reset | 262 cycles with no control output unknown, on the RTL and on the synthesized netlists (`make xcheck`) | `38a094e`, signoff-11 | met |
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
| `make flat-sta` | flat timing of the top with its four slices as netlists, each level's SPEF, SS and FF, both modes |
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
