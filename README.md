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

The picture is the top after detailed placement (run `top-place-01`): slices in
light blue, SRAMs in orange, standard cells in dark blue, the notch in dark
grey and the bus channel in light grey.

**Status: revision A, first pass through routing. Not signed off.** The slice
has scan chains, a clock tree, routing, fill and GDS, and a full `signoff run`
(SIGNOFF FAIL), with every miss listed in `signoff/pending` with its figure.
The top has its chains and clock trees and is globally routed; its detailed
routing did not finish in this pass, so it has no GDS and no sign-off run. The
RTL is frozen (section RTL freeze).

## Targets and results

Figures name the commit and the run that made them; the runs are recorded in
`runs/` and their table is `runs/runs.rst`. Sign-off figures are from
`signoff run` on the routed layout with extracted parasitics. The SRAMs have a
typical view only, so every figure that passes through one is an estimate, and
the top's figures rest on the slice's timing view from after its clock tree
(placement parasitics), so they are estimates too.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| function against the reference model, RTL | every bench run passes | 12 of 12 at both levels | `94d4e66`, signoff-01, and CI | met |
| throughput | at least 7.6 read beats per cycle | 7.82 | `64c381f`, bench-02 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels (one exclusion at the top, with its reason) | `3e9492e`, coverage run | met, in CI from this pass |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 19; slice 27 and 19 | `3e9492e`, mutants run | met; survivors in `runs/bench-02.rst` |
| slice size | about 26,000 cells | 30,979 at synthesis, 46,139 with scan, tree and repair buffers | `22904a8` synth-01, slice-cts-03 | over the estimate, reported |
| top size | about 14,000 cells of its own | 20,421 at synthesis | `22904a8`, synth-01 | over the estimate, reported |
| setup slack, slice | 0 at SS, both modes | -259.4 ps at SS (292 of 16,861 endpoints), -43.1 ps at TT; the accumulate loop from the accumulator SRAMs | signoff-01 | open |
| hold slack, slice | 0 at SS, TT and FF | -50.7 ps at FF (94 endpoints), -37.1 ps at SS; `writeback_q` to `complete_data` scan inputs | signoff-01 | open |
| setup and hold, top | 0 | setup -66.2 ps, hold -57.3 ps at the tree stage (placement parasitics, estimate) | top-route-01 | open: detailed routing not finished in this pass |
| cross-level clock skew | within 5% of the period (47 ps) | at most 39.1 ps (slice routed, top at its tree) | clock report, this commit | met, estimate |
| slice routing | no violation, no overflow | 8,334 global-route overflows; 15,528 violations after five detailed rounds | slice-route-01 | open |
| top routing | no violation, no overflow | 190 global-route overflows; 2,269 violations after three of five detailed rounds, stopped at the end of the pass | top-route-01 | open |
| slice utilization | 52% | 55.3% after the tree and hold repair (51.5% placed) | slice-cts-03 | over by 3.3 points (limit 3) |
| top logic utilization | 54% | 55.0% placed | top-place-01 | met at placement |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 1.8% slice, 1.3% top | slice-cts-03, top-route-01 | met |
| IR drop, sum of levels | at most 3% per rail | slice alone 1.19% VDD and 1.40% VSS against its 0.6% share; top not run | signoff-01 | open |
| DRC and LVS, slice | clean | DRC: 13 rules broken on the 39 windows checked; LVS: 37 shorts; all in the south band | signoff-01 | open |
| sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL, 18 checks passed (equiv, rtl, crossings, bench, coverage, mutants, power, timing constraints among them), 9 failed, all listed in `signoff/pending` | signoff-01 | open |
| sign-off, top | SIGNOFF PASS | not run: the top did not reach GDS in this pass | | open |
| scan shift through every chain | every chain shifts | both slice chains (3,966 flops each) shift 4,030 bits with no mismatch on the final netlist; the top's nine chains (39,069 flops) shift with no mismatch on its global-routing netlist | this commit | met for the slice; the top's final netlist not run |
| four-state simulation | no control output unknown after reset | 262 cycles with no control output unknown, on the RTL and on the synthesized netlists; the final netlists not run | this commit | met on RTL and synthesis |
| outline | about 478 x 222 um | 534.006 x 258.930 um | top-place-01 | larger: the slice is 123.9 x 148.2 um |

## RTL freeze

The RTL is frozen at commit `22904a8` (slice) and `ef9087b` (top): the runs of
this pass changed no RTL file. Later RTL changes need a reason from a report, a
review or a failing test. This pass found two such reasons, both in the top
and both open:

- `u_split` feeds the slices' `seg_ready` through 10 to 13 levels of logic into
  the enables of its spare-register clock gates, against the 300 ps that the
  top keeps of that port's budget (run `top-route-01`, tree stage:
  `-278.1 13 u_slice3/seg_ready -> u_split/u_spare1_gate.u_icg/ENA`).
- `u_resbuf` gates its output clock with `vu_res_ready` straight from the port
  (`-222.0 4 vu_res_ready -> u_resbuf/u_output_gate.u_icg/ENA`), so that port
  is not registered at the boundary.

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
