# Impatiens-QM

Impatiens-QM is the shared-buffer queue manager of a 25.6 Tb/s switch. It keeps
512 egress queues as rings of 4 KB pages in the external packet buffer, gives
every admitted ingress cell a 19-bit cell address and every egress dequeue the
address to read, and moves 16 enqueues and 16 dequeues per cycle at 800 MHz.
It is built in ASAP7 as eight hard slices (`qm_slice`, 1,536 pages each) under
a top level (`qm_top`). The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![qm_top after placement](runs/qm_top_placed.png)

**Status: not signed off.** Both levels are synthesized, scan-inserted and
placed at full size on the designed floorplan. The slice also has its clock
trees (run 06) and a global route without overflow (run 07); its detailed
route, the top's clock trunk and routing, and the GDS are not built yet, so no
whole `signoff run` has been made. The RTL is not frozen.
Every open item is listed in `signoff/pending`. Figures come from commit
d304fe0 unless a run says otherwise.

## Targets and results

Slack is at SS 0.63 V 100 C with 5% OCV, the 10% bank derate and 35 ps of
setup uncertainty, on placement parasitics with ideal clocks. Figures through
the banks rest on typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns, setup slack >= 0 | slice +5.6 ps, top +8.0 ps (placed, ideal clocks) | runs 04, 05b |
| hold | >= 0 at SS and FF | placed at SS: slice +11.1 ps, top +29.7 ps; slice with its clock tree: +18.0 ps at SS, -31.1 ps at FF on the bank inputs | runs 04, 05b, 06 |
| enqueue throughput | 16,000 cells per 1,000 cycles | 16,000 | `signoff` bench, run `test=workload` |
| dequeue throughput | 16,000 cells per 1,000 cycles | 16,000 | `signoff` bench, run `test=workload` |
| latency, pin to pin | at most 10 cycles | enqueue 8, dequeue 6 | `signoff` bench, run `test=workload` |
| slice utilization | 54% | 54.2% outline, 55.0% placed | run 04 |
| channels between slices | at most 12 um | 9.29 um | run 05 |
| SLVT share | at most 25% of cells | slice 0%, top 0.2% | runs 04, 05 |
| slice cells | 50,000 (75,000 synthesized) | 33,853 synthesized | run 04 |
| top's own cells | 28,000 (42,000 synthesized) | 16,266 synthesized | run 05 |
| outline | about 2:1 | die 512.78 x 252.18 um | run 05 |
| clock skew, insertion delay | 100 ps, 595 ps mean | slice alone: 42.6 ps spread, 270.6 ps mean at SS; the top's trunk is not built | run 06 |
| static IR drop | 0.5% slice, 2.5% top | not measured: no routed grid yet | -- |
| port budgets | ingress 650/625 ps, egress 480/500 ps, ring 4.5 ns | in the SDC; `signoff --early` passes sdc and constrained at both levels | runs 04, 05 |
| DRC, LVS | none beyond a stock block's | not run: no GDS yet | -- |

The bench's functional checks (`signoff run --only lock,design,bench,mutants`)
pass at both levels with 12 runs and about 10 s of RTL simulation (CI run on
commit 5326548). On commit ec1705c the slice's mutants are 30 of 30 and 20 of
20 in control logic. The top's are above the bars with five survivors that no
test answers yet: the allocator's word prefix (`qm_alloc_search.v:33`), entry
0 of a ring-slot cache (`qm_slot_cache.v:61`), a head bank's write enable held
on (`qm_sram_32x46.v:13`), a head cache's valid bit after reset
(`qm_state_cache.v:39`) and a ring node's handshake phase
(`qm_ring_node.v:130`).

## Tools

The project needs the installed `signoff` command (sign-off is only what it
calls SIGNOFF PASS), OpenROAD with OpenSTA, Yosys, Verilator, Icarus Verilog,
KLayout, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and, for
`make model` only, Debian's `rumur`, which the target installs when missing.

## Test command

    make ci

This is what `.ci/run` calls. It runs, in three lanes side by side: `signoff
run --only lock,design,bench,mutants` on both levels; the slice from RTL
through placement with the placed-design check (`make check-setup`), the
floorplan and scan check (`make check-floorplan`) and its failing case; and
`signoff run --early` on the placed slice and on the top's netlist. From a
clean clone with an empty HOME it passed in 17 minutes on commit e31c456.

## Building

| command | result |
|---|---|
| `make place LEVEL=qm_slice` | `build/qm_slice/3_place.odb`, each stage's database beside it |
| `make views LEVEL=qm_slice` | slice abstract and Liberty views for the top |
| `make place LEVEL=qm_top` | `build/qm_top/3_place.odb` |
| `make report LEVEL=...` | placed timing, cells, Vt split and utilization |
| `make model` | the Murphi models of the slice (outside CI) |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a folder elsewhere; it is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the bank models |
| `tb/` | reference model and top-level testbench |
| `model/` | Murphi models and their make fragment |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and per-level settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model page |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs the project's own checks use |
