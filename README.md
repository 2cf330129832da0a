# Auckland-IOTLB

Auckland-IOTLB is the PASID-tagged translation cache of a data-center GPU's
shared-virtual-memory IOMMU. Four translation ports send a PASID and a 36-bit
virtual page number and get back a physical page number with permissions. The
top level, `iotlb_top`, compresses each PASID into a 5-bit context ID and
spreads the requests over eight copies of one hardened slice, `iotlb_slice`,
each a 256-set, 4-way TLB built from eight `fakeram_256x64` macros (64 in
all). It is built on ASAP7 for a 900 MHz core clock. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in
[doc/integration.rst](doc/integration.rst).

![The routed top level: eight slices in two rows around the spine](runs/top_routed.png)

**The design is not signed off.** Neither level has given SIGNOFF PASS yet.
The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named beside them, on the RTL of commit 7cf7433
(later commits add only assertions) and the testbench of commit 29e44c3. "Slice sign-off" is the sign-off command's whole
run on the first routed slice (1.564:1 outline), recorded in
`runs/slice_first_signoff.rst`; the slice has since been rebuilt at 1.6:1 and
not signed off again. Top figures come from the routed top of
`runs/top_clock_tree.rst` (built on the first slice outline), its whole
sign-off run and the project's own checks on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | bench `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles | 3,426 (model predicts 3,440) | bench `test=workload` |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +140.5 ps; top +3.1 ps; flat +7.1 ps | slice and top sign-off runs; `check-flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | slice +10.1 ps (FF); top +12.1 ps (FF) in func; flat -29.8 ps (FF) and -34.5 ps (shift, SS) on scan-in paths | same runs |
| Slice utilization | 53% | 52.8% (rebuilt 1.6:1 slice, routed) | `check-utilization` |
| Slice outline | 1.6:1 | 165.888 x 103.680 um, 1.600:1 | `check-floorplan` |
| Top channels | at most 12 um | 10.02 um; die 678.5 x 263.5 um on the first slice outline | `check-channels` |
| SLVT share | at most 25% | 0% (RVT and LVT only) | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 82.2 ps (SS), 52.8 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 494.4 ps (SS), 297.1 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 7.9% (23.5 mW full, 1.9 mW idle; estimate, placed top without parasitics) | `check-idle-power` |
| Static IR drop, slice share | 1.0% | 0.41% (estimate, typical-only SRAM power) | slice sign-off |
| Static IR drop, top share | 2.0% | 0.49% on each rail; 0.90% with the slice's, against 3% per rail (estimate) | top sign-off run, its `ir` step |
| Cells | slice 22,000, top 18,000 planned | slice 15,201 synthesized, 18,075 placed; top 27,820 synthesized; block 203,324 placed | synthesis logs, `check-vt-share` |
| DRC, LVS, antennas, routing | clean | clean at both levels | slice and top sign-off runs |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. `runs/runs.rst` lists every layout run with its figures, and each
run that decided something has a short record beside it.

## Status

The work follows three steps: a trial netlist of the whole design placed at
900 MHz, a first full pass to GDS and sign-off at both levels, and closure.

Closed:

- Specification, interface, integration notes and the design review record
  in `doc/`, with every finding of the design review, the second review and
  the review of the changed plan.
- Murphi models of the message protocol and the slice pipeline (`make model`).
- Full RTL of both levels, 4 ways, 64 macros; the testbench passes every run
  at both levels; the reference model agrees on latency and rate.
- Both levels synthesized, floorplanned, placed and routed at 900 MHz; the
  slice to GDS with its hand-off views.
- The project's own checks, each seen to fail on a bad input.

Open (each is in `signoff/pending` with its figure):

- Mutants: the bench catches 22 of 30 (top) and 25 of 30 (slice) general
  mutants against a bar of 26; both control draws pass (`runs/bench_mutants.rst`).
- Coverage has not been measured, and the RTL is not frozen.
- The slice's second whole sign-off run, on its 1.6:1 outline, had passed
  every check that had reported (timing, electrical, clocks, placement,
  routing, LVS, grid, IR, power, bench, gate-level simulation, coverage,
  equivalence, crossings) when the session ended; its DRC and mutant steps
  had not finished. The top has not been rebuilt on that outline. The top's whole sign-off run failed on
  shift-mode hold, the scan_en tree's slew, two exceptions, the level check
  and the missing run record; after fixes in the constraints and flow, a
  partial re-check of the rebuilt top meets timing in both modes at every
  corner (setup +34.7 ps SS, hold +10.0 ps FF), but DRC, LVS, IR, power and
  the flat checks were not run again on it (`runs/top_first_signoff.rst`).
- Flat hold misses on the scan-in paths at the top (up to -35 ps), and the
  shift mode's removal check on `apb_presetn` at the top.
- Cell counts stay below the plan with 4 ways (5 ways would need 80 macros
  against the specification's 64).

## Building

The project needs these tools on the path: the `signoff` sign-off command,
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions, OpenROAD,
KLayout, Verilator, Python 3, and Debian's `rumur` for the protocol models.
The ASAP7 platform is taken from the installed flow scripts (`$FLOW_HOME`)
and copied into `build/` at build time without the withdrawn
`fakeram_256x128` shape.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: the bench and mutants at both levels, the reference model's self-test, the slice through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels |
| `make sim` | Every bench run in the simulator |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route` | Each level to a routed database and GDS |
| `make slice-views`, `make top-views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SDC |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure |
