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

The picture is the top after detailed placement (run `top-route-18`, commit
`d0df429`, drawn by `make pictures`): slices in
light blue, SRAMs in orange, standard cells in dark blue (the channel ports'
buffers in the band under the slices), the notch in dark grey and the bus
channel in light grey.

**Status: revision A is signed off at both levels on the current RTL: the
slice `slice-route-08` (`signoff-25`) and the top `top-route-19`
(`signoff-28`), both SIGNOFF PASS, and flat timing of the two levels together
meets setup and hold in both modes at SS and FF. Revision B's slice is
signed off (`signoff-23`); its top on it as well (`signoff-29`).** This pass
(`runs/route-15.rst`) added a stage to the top's flow:

- the slice's timing views leave out its 5% derate and take their input
  constraints at an ideal slew, so the top, signed off on them, missed flat
  timing by 30.9 ps of setup and 5.3 ps of hold across the slices' edges;
  the top's flat ECO stage now times those paths flat with the slices'
  netlists and wires, moves the top's cells on them one flavour faster (447
  cells) and buffers the hold misses (3 buffers);
- revision B's top takes a scan order with revision B's slice chain
  lengths, which the shift simulation of revision B's top needs.

The previous pass (`runs/route-14.rst`) changed the top's RTL for DONE across
an AXI reset (new bench tests `done_axi_reset` and `held_timing`), the top's
tree stage (`u_split`'s spare-register trees, the west leg's slow upper tree
net, the SDC read after the wires are estimated), the top's hold ECO (guide-
less nets, late port registers) and revision B's route.

The own checks on `top-route-19` with `slice-route-08`: flat timing, scan
shift at both revisions, the four-state check on the final netlists at both
revisions, the route report and the clock report pass; `make targets` fails
on the slice's utilization only. `make views` wrote the hand-off views of
these layouts. The runs were made target by target, not by one `make
signoff`: make built the top's tree to detailed-route stages again at 10
threads (the detailed route came out equal to `top-route-18`'s), the flat ECO
and final stages ran through the stage driver with make's settings, after
which make found the top up to date, and then `signoff run` on each
configuration and the own checks one by one.

## Targets and results

Figures name the commit and the run that made them; the runs are recorded in
`runs/` and their table is `runs/runs.rst`. Sign-off figures are from
`signoff run` on the routed layout with extracted parasitics. The SRAMs have a
typical view only, so every figure that passes through one is an estimate. The
top's sign-off figures rest on the slice's views written from its final
layout with extracted wires.

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| function against the reference model, RTL | every bench run passes | 16 of 16 items at the top and 15 of 15 at the slice (12 runs each; `done_reset` and `done_axi_reset` in the core-reset run, `held_timing` in the limits run); revision B's bench 15 of 15 items in its sign-off | `bc4700e`, signoff-28; `d0df429`, signoff-25 and signoff-23 | met |
| throughput | at least 7.6 read beats per cycle | 7.82 | `bc4700e`, signoff-28 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `bc4700e`, signoff-28; `d0df429`, signoff-25 | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | top, slice and revision B slice pass (revision B 26 of 30, 86.7%, and 19 of 20 in control) | `bc4700e`, signoff-28; `d0df429`, signoff-25, signoff-23 | met |
| slice size | about 26,000 cells | 30,999 at synthesis; 44,724 placed | `c39ff89`, slice-route-07 | over the estimate, reported |
| top size | about 14,000 cells of its own | 22,075 at synthesis; 35,437 placed and routed without taps and fill | `bc4700e`, top-route-19 | over the estimate, reported |
| setup and hold, slice | 0 at SS; hold 0 at SS, TT and FF | setup +6.7 ps at SS (`pc0_cmd_ready` into a scheduler clock gate, on the 440 ps channel budget); hold +7.3 ps at FF | `d0df429`, slice-route-08, signoff-25 | met |
| setup and hold, top | 0 | setup +5.1 ps at SS (`scan_in[7]` into `u_tree`), hold +1.0 ps at FF | `bc4700e`, top-route-19, signoff-28 | met |
| port skew | at most 5% of the period at the port registers | slice 46.6 ps at SS (0 of 1,568 over), top 44.0 ps at SS (0 of 422 over) | `bc4700e`, signoff-25, signoff-28 | met |
| cross-level clock skew | within 5% of the period (47 ps) | 15.6 ps | `bc4700e`, `make clock-report` on top-route-19 | met |
| slice routing | no violation, no overflow | no overflow; route repair's detailed route left 11 markers on 6 nets at the west end of the port band, which the hold ECO routed again with no marker left; sign-off's routing and DRC checks pass | `79bec04`, slice-route-08 | met |
| top routing | no violation, no overflow | no overflow in any macro channel; detailed routes clean, the flat ECO's 6 nets too (`make route-report`) | `bc4700e`, top-route-19 | met |
| slice utilization | 52% | 56.3% routed (`make targets`): 6,587 um2 of cells and 3,429 um2 of macros over 17,779 um2; the hold repair's 6,983 buffers take 2.9 points | `bc4700e`, slice-route-08 | open: 1.3 points over the 3-point band; meeting it needs a larger slice outline and a new top floorplan |
| top logic utilization | 54% | 53.0% routed (`make targets`) | `bc4700e`, top-route-19 | met |
| channels between slices | at most 12 um | 10.044 um | top-place-01 | met |
| SLVT share | at most 25% of cells | 3.60% slice, 3.43% top | `bc4700e`, `make targets` on top-route-19 | met |
| IR drop at SS | slice 0.6%, top 2.4%, sum 3% per rail | slice VDD 0.439%, VSS 0.450%; top VDD 1.841%, VSS 1.911% (12.0 mV); sums 2.280% and 2.360% (`make targets`); estimates, since the SRAMs' power is only what their views state, and sign-off adds the specification's 3 mW a macro to its Liberty power (8.84 mW an accumulator SRAM) | signoff-25, signoff-28 | met |
| slew | 320 ps | slice 297.0 ps, top 298.1 ps at SS | signoff-25, signoff-28 | met |
| DRC and LVS | clean | both levels and revision B's slice: lvs 7 of 7 items, drc 3 of 3 items (the top on the deck's sample of windows) | signoff-25, signoff-28, signoff-23 | met, the top's DRC on a sample |
| sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; recorded | `d0df429`, slice-route-08, signoff-25 | met |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; recorded (signoff-26 on top-route-18, before the flat ECO, passed with the same figures) | `bc4700e`, top-route-19, signoff-28 | met |
| sign-off, revision B slice | SIGNOFF PASS, at most 250 cells added and moved | **SIGNOFF PASS**, 29 checks; 192 cells added, 0 moved; setup +6.6 ps, hold +7.7 ps, port skew 47.0 ps (signoff-22 before `held_timing`: mutants 25 of 30) | `20d8043`, eco-06, signoff-23 | met |
| sign-off, revision B top | SIGNOFF PASS, nothing of the top's own changed | **SIGNOFF PASS**, 30 checks; no cell of the top changed; setup +5.1 ps, hold +1.0 ps, port skew 44.0 ps, as revision A's top | `bc4700e`, top-route-19, signoff-29 | met |
| flat timing across the hierarchy | 0 | with sign-off's SDC of each mode and corner: setup +2.9 ps at SS (func; `pc6_cmd_ready` into slice 3's scheduler clock gate), hold +1.0 ps at FF, +3.7 ps at SS; shift met (top-route-18 before the flat ECO: setup -30.9 ps, hold -5.3 ps) | `bc4700e`, `make flat-sta` on top-route-19 | met |
| scan shift through every chain | every chain shifts | every chain of both levels shifts with no mismatch on the final netlists of both revisions (2 in the slice, 9 at the top) | `bc4700e`, `make scan-sim`, and `4d3ff30`, `make scan-sim-revb` (revision B), on top-route-19 | met |
| four-state simulation | no control output unknown after reset | none unknown on the final netlists of top-route-19 with slice-route-08 and of revision B (262 cycles), with registers from Liberty stand-ins | `bc4700e`, `make xcheck-final` and `make xcheck-revb` on top-route-19 | met |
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

Three design bugs changed the RTL again, each with a test of the bench that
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
- DONE counted a tile twice when its last result left as the AXI domain
  left reset (`done_axi_reset`: 2 of 38 cases counted twice). The AXI phase
  now stops only while both domains are in reset (`830d85c`).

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
| `make scan-sim-revb`, `make xcheck-revb` | the scan shift and the four-state check on revision B's final netlists (its top takes revision A's scan order with revision B's slice chain lengths) |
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
