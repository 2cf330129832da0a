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

**Both levels are signed off.** The whole sign-off run says SIGNOFF PASS
for the slice and for the top, and every project check passes
(`runs/release_signoff.rst`). `signoff/pending` is empty. What remains open
is listed under Status.

## Targets and results

Figures come from `make signoff` in a clean checkout of commit 16953ed
(`runs/release_signoff.rst`), on the RTL frozen at commit bf4f327. Later
commits add the hand-off target, its reading and the model-figure check,
and change documents and records; none changes the layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | bench `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles | 3,426 (model predicts 3,440) | bench `test=workload` |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps; top +56.1 ps; flat +58.4 ps | sign-off runs; `check-flat-timing` |
| Hold, every mode and corner | 0 ps | slice +5.2 ps; top +5.9 ps; flat +0.9 ps (func FF) | same runs |
| Slice utilization | 53% | 52.62% | `check-utilization` |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | slice 165.888 x 103.680 um (17,199 um2); top 693.648 x 263.520 um (182,790 um2) | sign-off `goals` |
| Top channels | at most 12 um | 10.032 um | `check-channels`, `check-top-floorplan` |
| SLVT share | at most 25% | 0% | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 72.5 ps (SS), 45.7 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 500.9 ps (SS), 297.1 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 13.1% (32.0 mW full, 4.2 mW idle) | `check-idle-power` |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | sign-off `ir`; `check-ir-sum` |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` |
| Mutants caught | at least 26 of 30 | 26 of 30 at both levels (control logic: slice 17 of 20, top 19 of 20) | sign-off `mutants` |
| Scan shift, every chain | pass | 116 chains pass | `check-scan-shift` |
| Cells | slice 22,000, top 18,000 planned | slice 15,201 synthesized, 17,561 routed; top 27,775 synthesized, 38,633 of its own routed (taps and fill aside) | sign-off `size`; `runs/top_cell_classes.rst` |
| Power at full load | none | slice 23.1 mW; top 196.7 mW with eight slices; estimates | sign-off `power` |
| DRC, LVS, routing | clean | clean at both levels | sign-off runs |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. `runs/runs.rst` lists every layout run with its figures, and each
run that decided something has a short record beside it.

## Status

Closed:

- Specification, interface, integration notes and the design review record
  in `doc/`; Murphi models (`make model`); full RTL of both levels, frozen
  at commit bf4f327 with the outlines stated in the specification, which the
  locked limits now hold as goals.
- Both levels routed to GDS with hand-off views, and signed off in full in
  both modes from a clean checkout with `make signoff`, which also runs every
  project check.
- The layout scripts keep to OpenROAD's commands and options. The router's own
  options that the flow needs stand in `tools/layout_hooks.tcl`
  (`tools/README.rst`).
- Each level ends its layout with a scripted change stage on the routed
  database (`flow/eco.tcl`, stage `7_eco`), which times both modes at SS and
  FF, repairs only what falls short and routes the changed nets again
  (`runs/eco_stage.rst`).
- The top's own cells fell from 53,440 to 38,633, with setup and hold still
  met, once limit repair ran only where a limit is broken and hold was padded
  once and only where it misses (`runs/top_cell_classes.rst`).
- The placed top is held to its floorplan, layer and scan rules by
  `scripts/check_top_floorplan.tcl`, in CI and the own checks, with 14 planted
  faults.
- CI passes in 16 minutes in a fresh clone (`runs/ci_lanes.rst`).

Open:

- Four mutants survive sign-off's draw at each level, each with its reason in
  `runs/bench_mutants.rst`. The bar of 26 of 30 is met at both levels. Top
  mutants 2 and 18 are caught by the slice watch in the project's simulator
  (`make sim`), which sign-off's bench may not bind because it looks inside
  the design. A sharper test for slice mutant 1 (one stuck compare group of
  miss entry 4) is not built.
- Cell counts stay off the plan with 4 ways (5 ways would need 80 macros
  against the specification's 64); the specification gives the routed sizes
  and their reasons.
- Hold is met with little to spare: slice +5.2 ps, top +5.9 ps, and +0.9 ps
  in the flat timing of the whole block at FF, against +9.7 ps in the run of
  fbe548c. The change stage pads to a 5 ps margin on the router's extraction
  at each level, and the flat reading is lower still. Where the flat end lies
  was not looked at. A larger margin in the slice's change stage would restore
  it.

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
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the bench in the project's simulator with the slice watch, the reference model's self-test, the bench's figures against the model, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels, and the floorplan and scan check of the placed top with its planted faults |
| `make sim` | Every bench run in the simulator |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route`, `make top-eco` | Each level to its change stage, the slice with GDS and picture; the top's route stage, then its change stage |
| `make slice-views`, `make top-views` | Each level's views: GDS, LEF, Liberty per corner, timing and LVS netlists, SPEF, SDC of both modes |
| `make handoff` | Every view of both levels in `build/handoff`, with a `MANIFEST` of sizes, SHA-256 sums and the commit |
| `make handoff-read` | The hand-off set read as chip integration does: abstracts against their Liberty views, and flat timing of both modes at SS and FF |
| `make check-model-figures` | The bench's hit latency and lookup rate against the reference model (`make check-model-figures-fails` shows it failing on damaged logs) |
| `make worst-paths` | The ten worst setup and hold ends of each level, mode and corner on sign-off's layout |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop included |
