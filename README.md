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

The picture is the top after detailed placement (run `top-route-11`, commit `40a41c0`; `top-route-12` to `top-route-14` keep its placement): slices in
light blue, SRAMs in orange, standard cells in dark blue (the channel ports'
buffers in the band under the slices), the notch in dark grey and the bus
channel in light grey.

**Status: revision A, fourth closure pass. Both levels of revision A are
signed off; revision B's slice is not yet, and neither is revision B's top.**
The slice passed sign-off on `slice-route-06` (`signoff-15`, commit
`d9f32f8`: setup +15.4 ps, hold +7.5 ps). The top passed on `top-route-14`
(`signoff-17`, flow commit `64ed17f`: 29 checks, setup +5.1 ps at SS, hold +5.1 ps at FF), with no
overflowing gcell in a macro channel (`make route-report` passes), and
before it on `top-route-12` (`signoff-16`, `41c86d5`). The top's route
repair aims each slice's clock later where the slice's channel inputs lack
setup: a channel input passes one band buffer and nothing else, so only the
clock can give it slack, and its check carries the derate over both levels'
clock paths. The stages on extracted wires now read the SDC after the SPEF,
so that the port budgets' reference register is the one sign-off chooses;
chosen earlier, it stood 13.3 ps early and route repair over-fixed hold on
`vu_res_ready` (`top-route-13`, -28.9 ps). The global route takes fifty rounds
of overflow removal, which cleared the 4 gcells in the strip over slice 0
(`runs/route-11.rst`). `top-route-14`'s route repair and timing ECO ran in a
separate worktree with the committed scripts, and no `make signoff` from a
clean checkout has run on this commit; since the stage driver changed, make
rebuilds both levels. Open: flat timing misses setup at SS (-25.7 ps on
`top-route-14`), mostly because the slice's Liberty views leave out the
derate over the slice's own paths (`write_timing_model` ignores
`set_timing_derate`), which sign-off cannot see; the slice's utilization is
55.6% against 52% within 3 points; revision B's slice fails sign-off on
mutants alone (25 of 30, its one survivor changes only the accumulator
write masks, which show at no port), and revision B's top on slack
(`signoff-16b`, on `top-route-12`: -132.8 ps, the slices' lane-valid
outputs, which revision B's mask logic makes 237 ps later while the top is
frozen). `make views` builds every hand-off view of both revisions
(`doc/integration.rst`, section Hand-off views; written from `top-route-12`).
The RTL is frozen (section RTL freeze).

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
| slice size | about 26,000 cells | 32,925 at synthesis; 46,409 placed: 22,953 logic, 7,932 scan flops, 2,205 clock tree, 2,348 taps, 512 ties, 1,545 port buffers, 5,619 hold buffers (20 of them the hold ECO's), 3,295 other repair (`scripts/cell_kinds.tcl`) | `d9f32f8`, slice-route-06 | over the estimate, reported |
| top size | about 14,000 cells of its own | 20,927 at synthesis; 38,678 placed: 13,555 logic, 7,343 scan flops, 1,009 clock tree, 4,311 taps, 2 ties, 4,855 port buffers, 2,622 hold buffers, 4,981 other repair (`make sizes`) | `64ed17f`, top-route-14 | over the estimate, reported |
| setup slack, slice | 0 at SS, both modes | +15.4 ps at SS (func) | `d9f32f8`, signoff-15 | met |
| hold slack, slice | 0 at SS, TT and FF | +7.5 ps, after the hold ECO stage's 20 buffers (7 ps margin, for the top's flat timing) | `d9f32f8`, slice-route-06, signoff-15 | met |
| setup and hold, top | 0 | setup +5.1 ps at SS (func, `pc1_cmd_ready` into slice 0); the channel inputs +5.1 to +10.6 ps (from -18.5 on top-trial-16); hold +13.8 ps at SS, +11.9 ps at TT, +5.1 ps at FF | `64ed17f`, top-route-14, signoff-17 | met |
| cross-level clock skew | within 5% of the period (47 ps) | 24.5 ps at SS (slice 3), 15.5 ps at FF (slice 1), on the final layouts with extracted wires | `64ed17f`, `make clock-report` on top-route-14 | met |
| slice routing | no violation, no overflow | 0 overflow in the global routes and route repair's; detailed route and the hold ECO's route clean; no violation at a macro pin (`make route-report` reads route repair's global route, not the hold ECO's) | `d9f32f8`, slice-route-06 | met at route repair; open: the route report does not yet read the final stage's global route |
| top routing | no violation, no overflow | no overflowing gcell in a macro channel (the database keeps six stale congestion markers outside them, from rounds that the route's final rounds cleared); route repair's incremental route of 2,279 nets without overflow; detailed routes clean; no violation at a macro pin (`make route-report`). On top-route-12, with ten rounds of overflow removal, 4 gcells in the strip over slice 0 | `64ed17f`, top-route-14 | met |
| slice utilization | 52% | 55.6% routed, by `make targets` (slice-route-06, 5,619 hold buffers, most of them for the channel inputs' hold margin) | `64ed17f`, `make targets` on slice-route-06 | open: 0.6 points over the 3-point band |
| top logic utilization | 54% | 52.4% routed, by `make targets` | `64ed17f`, `make targets` on top-route-14 | met |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 2.04% slice, 4.33% top | `64ed17f`, `make targets` on top-route-14 | met |
| IR drop, sum of levels | at most 3% per rail | VDD 0.569% slice + 1.900% top = 2.468%; VSS 0.538% + 2.231% = 2.769%, fed from the bumps; estimates, since the SRAMs' power is only what their views state | `64ed17f`, `make targets` on top-route-14 (signoff-15 and signoff-17) | met |
| DRC and LVS, slice | clean | clean | `46194e4`, signoff-12 | met |
| DRC and LVS, top | clean | lvs 7 of 7 items; drc 3 of 3 items on the deck's sample of windows | `64ed17f`, signoff-17 | met, DRC on a sample |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; recorded | `d9f32f8`, signoff-15 | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, slack, electrical, clocks, levels, routing, drc, lvs and ir among them; recorded. Also top-route-12 (`41c86d5`, signoff-16) | `64ed17f`, top-route-14, signoff-17 | met |
| sign-off, revision B slice | SIGNOFF PASS, at most 250 cells added and moved | SIGNOFF FAIL on mutants alone: 25 of 30 caught (83.3%, at least 85%); the one revision B survivor changes only the accumulator write masks, which show at no port and which sign-off's bench may not watch (the own bench kills it); 28 checks pass, slack (setup +0.9 ps, hold +7.5 ps), frozen and equivalence among them; 100 added, 0 moved; recorded | `7140d19`, eco-03, signoff-15b | open |
| sign-off, revision B top | SIGNOFF PASS, nothing of the top's own changed | SIGNOFF FAIL on slack: setup -132.8 ps at SS on the slices' `res_lane_valid` outputs into `u_tree` (14 endpoints), which revision B's slice puts 237 ps later than revision A's; levels open on the revision B slice; 28 checks pass, frozen (0 cells changed), bench, equivalence, drc, lvs and ir among them; hold +2.6 ps; recorded | `41c86d5`, top-route-12 with revision B's slices, signoff-16b | open |
| flat timing across the hierarchy | 0 | with sign-off's SDC of each mode and corner: setup -25.7 ps at SS (func; `u_split`'s segment data into slice 3), TNS -490.9 ps; +190.0 ps at FF; hold +9.8 ps at SS and +4.8 ps at FF; shift met in both corners. The slice's Liberty views leave out the derate over the slice's own paths (18.6 ps on the worst channel input of top-route-12) | `64ed17f`, `make flat-sta` on top-route-14 | open |
| scan shift through every chain | every chain shifts | every chain of both levels shifts with no mismatch on the final netlists (2 chains in the slice, 9 at the top) | `64ed17f`, `make scan-sim` on top-route-14 | met |
| four-state simulation | no control output unknown after reset | no control output unknown after reset, on the RTL and on the synthesized netlists (`make xcheck`) | `64ed17f`, on top-route-14's build | met |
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
