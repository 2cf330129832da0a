# Auckland-IOTLB

Auckland-IOTLB is the PASID-tagged translation cache of a data-center GPU's
shared-virtual-memory IOMMU. Four translation ports send a PASID and a 36-bit
virtual page number and get back a physical page number with permissions. The
top level, `iotlb_top`, compresses each PASID into a 5-bit context ID and
spreads the requests over eight copies of one hardened slice, `iotlb_slice`,
each a 256-set, 4-way TLB built from eight `fakeram_256x64` macros (64 in
all). It is built on ASAP7 for a 900 MHz core clock. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), and release 1.0 in
[doc/release-1.0.rst](doc/release-1.0.rst).

<img src="runs/top_routed.png" width="480" alt="The routed top level: eight slices in two rows around the spine">

**Release 1.0 is commit dfb6582, and both levels are signed off.** The
whole sign-off run from a clean checkout of that commit says SIGNOFF PASS
for the slice and for the top, every project check passes, and
`signoff/pending` is empty (`runs/release_1.0.rst`).

## Targets and results

Every figure below comes from the release run: `make signoff
SIGNOFF_FLAGS=--record`, then `make handoff` and `make handoff-read`, in a
fresh clone of commit dfb6582 with an empty build folder
(`runs/release_1.0.rst`). The RTL is the one frozen at commit bf4f327. Later
commits add records, documents and a fix to the worst-paths report
(d33073e); none changes the RTL, the constraints, the layout flow or what
sign-off reads.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | sign-off bench, `test=hit_latency` | dfb6582 |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles | 3,426 (model predicts 3,440, within the derived tolerance) | sign-off bench, `test=workload`; `check-model-figures` | dfb6582 |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps; top +37.7 ps; flat +27.0 ps | sign-off `slack`; `check-flat-timing` | dfb6582 |
| Hold, every mode and corner | 0 ps | slice +9.5 ps; top +6.0 ps; flat +6.0 ps (FF) | sign-off `slack`; `check-flat-timing` | dfb6582 |
| Slice utilization | 53% | 52.63% | `check-utilization` | dfb6582 |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | slice 165.888 x 103.680 um (17,199 um2); top 693.648 x 263.520 um (182,790 um2) | sign-off `goals` | dfb6582 |
| Top channels | at most 12 um | 10.032 um | `check-channels`, `check-top-floorplan` | dfb6582 |
| SLVT share | at most 25% | 0% | `check-vt-share` | dfb6582 |
| Core clock skew, flat | at most 100 ps | 70.1 ps (SS), 34.6 ps (FF) | `check-clock-tree` | dfb6582 |
| Core clock insertion delay, flat | at most 595 ps | 489.4 ps (SS), 285.8 ps (FF) | `check-clock-tree` | dfb6582 |
| Idle standard-cell power | at most 15% of full load | 13.2% (32.0 mW full, 4.2 mW idle) | `check-idle-power` | dfb6582 |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | sign-off `ir`; `check-ir-sum` | dfb6582 |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` | dfb6582 |
| Mutants caught | at least 26 of 30 | slice 27 of 30, top 26 of 30 (control logic: slice 17 of 20, top 19 of 20) | sign-off `mutants` | dfb6582 |
| Scan shift, every chain | pass; at most 400 flops a chain | 116 chains pass, the longest 376 flops | `check-scan-shift` | dfb6582 |
| Cells | slice 22,000, top 18,000 planned | slice 15,193 synthesized, 17,572 routed; top 28,266 synthesized, 39,078 of its own routed (taps and fill aside) | sign-off `size` | dfb6582 |
| Power at full load | none | slice 23.1 mW; top 196.6 mW with eight slices; estimates | sign-off `power` | dfb6582 |
| DRC, LVS, routing | clean | clean at both levels | sign-off `drc`, `lvs`, `routing` | dfb6582 |
| Hand-off set read flat, both modes, SS/TT/FF | met | every session passes; setup +32.7 ps, hold +10.1 ps at worst, on the set's own extraction | `make handoff-read` | dfb6582 |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. `runs/runs.rst` lists every layout run with its figures, and each
run that decided something has a short record beside it.

## Status

Closed:

- Specification, interface, integration notes, release notes and the design
  review record in `doc/`; Murphi models (`make model`); full RTL of both
  levels, frozen at commit bf4f327 with the outlines stated in the
  specification, which the locked limits hold as goals.
- Both levels routed to GDS and signed off in full in both modes from a clean
  checkout with `make signoff`, which also runs every project check.
- The hand-off set (`make handoff`): GDS, abstract LEF, Liberty at SS, TT and
  FF, timing and LVS netlists, SPEF and the SDC of both modes for each level,
  with a manifest and a page of pin-map and insertion-delay figures. It was
  read as chip integration would, in each mode at SS, TT and FF
  (`make handoff-read`, `runs/handoff_read.rst`).
- The bench's hit latency and lookup rate are checked against the reference
  model with a tolerance derived in the specification (`make
  check-model-figures`).
- The layout scripts keep to OpenROAD's commands and options. The router's own
  options that the flow needs stand in `tools/layout_hooks.tcl`
  (`tools/README.rst`).
- Each level ends its layout with a scripted change stage on the routed
  database (`flow/eco.tcl`, stage `7_eco`), which times both modes at SS and
  FF with the port budgets read on the extracted wires, repairs only what
  falls short of a 10 ps hold margin and the setup margin, and routes the
  changed nets again (`runs/eco_stage.rst`).
- The placed top is held to its floorplan, layer and scan rules by
  `scripts/check_top_floorplan.tcl`, in CI and the own checks, with 14 planted
  faults.
- The bench tests every compare group of every miss entry against a range
  that starts while its install is queued; slice mutant 1 is now caught
  (`runs/bench_mutants.rst`, fourth round).
- CI passes in under 17 minutes in a fresh clone, with 18 checks in five
  lanes (`runs/ci_lanes.rst`).

Open:

- Top mutants 2 and 18 survive sign-off's draw. The slice watch catches both
  in the project's simulator runs (`make sim`, in CI and in `make signoff`),
  but sign-off's bench may not bind it, because it looks inside the design.
  The bars are met at both levels. Every survivor has its reason in
  `runs/bench_mutants.rst`.
- Cell counts stay off the plan with 4 ways (5 ways would need 80 macros
  against the specification's 64); the specification gives the routed sizes
  and their reasons.
- The change stage, sign-off and the hand-off reading time hold a few
  picoseconds apart, because each reads its own extraction or view; the
  stage's 10 ps margin covers the gaps seen (`runs/eco_stage.rst`).

## Building

The project needs these tools on the path. The sign-off command `signoff`
(version 1.6d in the release run) is required: it is the project's sign-off,
and only its SIGNOFF PASS counts. Beside it come the synthesis,
place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions, OpenROAD,
KLayout, Verilator, Python 3, and Debian's `rumur` for the protocol models.
The ASAP7 platform is taken from the installed flow scripts (`$FLOW_HOME`)
and copied into `build/` at build time without the withdrawn
`fakeram_256x128` shape.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the bench in the project's simulator with the slice watch, the reference model's self-test, the bench's figures against the model, the hand-off figures script on damaged sets, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels, and the floorplan and scan check of the placed top with its planted faults |
| `make sim` | Every bench run in the simulator |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route`, `make top-eco` | Each level to its change stage, the slice with GDS and picture; the top's route stage, then its change stage |
| `make slice-views`, `make top-views` | Each level's views: GDS, LEF, Liberty per corner, timing and LVS netlists, SPEF, SDC of both modes |
| `make handoff` | Every view of both levels in `build/handoff`, with `FIGURES.rst` (pin map, supply pins, insertion delays) and a `MANIFEST` of sizes, SHA-256 sums and the commit |
| `make handoff-read` | The hand-off set read as chip integration does: abstracts against their Liberty views, and flat timing of both modes at SS, TT and FF |
| `make check-model-figures` | The bench's hit latency and lookup rate against the reference model (`make check-model-figures-fails` shows it failing on damaged logs) |
| `make worst-paths` | The ten worst setup and hold ends of each level, mode and corner on sign-off's layout |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop included |
