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
[doc/integration.rst](doc/integration.rst), and release 1.1 in
[doc/release-1.1.rst](doc/release-1.1.rst).

<img src="runs/top_routed.png" width="480" alt="The routed top level: eight slices in two rows around the spine">

**Release 1.1 is commit 2009cf3, and both levels are signed off.** The
whole sign-off run from a clean checkout of commit 9621a82 says SIGNOFF PASS
for the slice and for the top, every project check passes, and
`signoff/pending` is empty (`runs/release_1.1.rst`). Release 1.1 replaces
release 1.0 (commit dfb6582): every layout stage now times the wires on the
extraction that sign-off runs, and the top's hold rose from +6.0 to
+10.1 ps ([doc/release-1.1.rst](doc/release-1.1.rst)).

## Targets and results

Every figure below comes from the release run: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 9621a82 with an empty
build folder, then `make handoff` and `make handoff-read` in the same clone
at commit 2009cf3 (`runs/release_1.1.rst`). The commits between the two change
how the hand-off SDC is written, a build dependency of the top's views, and
records and documents; none changes the RTL, the constraints, the layout
stages or what sign-off reads. The RTL is the one frozen at commit bf4f327.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | sign-off bench, `test=hit_latency` | 9621a82 |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles | 3,426 (model predicts 3,440, within the derived tolerance) | sign-off bench, `test=workload`; `check-model-figures` | 9621a82 |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps; top +43.3 ps; flat +38.5 ps | sign-off `slack`; `check-flat-timing` | 9621a82 |
| Hold, every mode and corner | 0 ps | slice +10.2 ps; top +10.1 ps; flat +6.2 ps (func FF) | sign-off `slack`; `check-flat-timing` | 9621a82 |
| Slice utilization | 53% | 52.63% | `check-utilization` | 9621a82 |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | slice 165.888 x 103.680 um (17,199 um2); top 693.648 x 263.520 um (182,790 um2) | sign-off `goals` | 9621a82 |
| Top channels | at most 12 um | 10.032 um | `check-channels`, `check-top-floorplan` | 9621a82 |
| SLVT share | at most 25% | 0% | `check-vt-share` | 9621a82 |
| Core clock skew, flat | at most 100 ps | 73.8 ps (SS), 42.8 ps (FF) | `check-clock-tree` | 9621a82 |
| Core clock insertion delay, flat | at most 595 ps | 483.3 ps (SS), 287.1 ps (FF) | `check-clock-tree` | 9621a82 |
| Idle standard-cell power | at most 15% of full load | 12.7% (31.9 mW full, 4.1 mW idle) | `check-idle-power` | 9621a82 |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | sign-off `ir`; `check-ir-sum` | 9621a82 |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` | 9621a82 |
| Mutants caught | at least 26 of 30 | slice 27 of 30, top 26 of 30 (control logic: slice 17 of 20, top 19 of 20) | sign-off `mutants` | 9621a82 |
| Scan shift, every chain | pass; at most 400 flops a chain | 116 chains pass, the longest 376 flops | `check-scan-shift` | 9621a82 |
| Cells | slice 22,000, top 18,000 planned | slice 15,193 synthesized, 17,580 routed; top 27,820 synthesized, 38,810 of its own routed (taps and fill aside) | sign-off `size` | 9621a82 |
| Power at full load | none | slice 23.1 mW; top 196.6 mW with eight slices; estimates | sign-off `power` | 9621a82 |
| Current per bump | none | largest 12.75 mA (VDD) and 12.44 mA (VSS), median 3.34 and 2.31 mA, of 65 VDD and 70 VSS bumps; estimates | `check-bump-current` | 9621a82 |
| DRC, LVS, routing | clean | clean at both levels | sign-off `drc`, `lvs`, `routing` | 9621a82 |
| Hand-off set read flat, both modes, SS/TT/FF | met | every session passes; setup +43.3 ps and hold +10.1 ps at worst, equal to sign-off's top | `make handoff-read` | 2009cf3 |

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
  (`make handoff-read`, `runs/handoff_read.rst`), and now gives sign-off's
  worst hold at every mode and corner.
- The bench's hit latency and lookup rate are checked against the reference
  model with a tolerance derived in the specification (`make
  check-model-figures`).
- The layout scripts keep to OpenROAD's commands and options. The router's own
  options that the flow needs stand in `tools/layout_hooks.tcl`
  (`tools/README.rst`).
- Every layout stage times the routed wires on OpenROAD's extraction, the one
  that sign-off runs, so the flow's last reading equals sign-off's
  (`runs/extraction.rst`).
- Each level ends its layout with a scripted change stage on the routed
  database (`flow/eco.tcl`, stage `7_eco`), which times both modes at SS and
  FF, repairs only what falls short of a 10 ps hold margin and the setup
  margin, and routes the changed nets again (`runs/eco_stage.rst`).
- The placed top is held to its floorplan, pin-table, layer and scan rules by
  `scripts/check_top_floorplan.tcl`, in CI and the own checks, with 16
  planted faults.
- The current of each bump is read from sign-off's current map of the top's
  grid (`make check-bump-current`).
- The bench tests every compare group of every miss entry against a range
  that starts while its install is queued (`runs/bench_mutants.rst`, fourth
  round).
- CI passes in under 18 minutes in a fresh clone, with 18 checks in five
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
- Flat hold of the whole block at FF (+6.2 ps) stays below the 10 ps that
  each level holds alone. The flat session counts the port budgets from
  another reference register than sign-off's top does; the end is an input
  port path at its 0 ps minimum delay (`runs/release_1.1.rst`).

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
