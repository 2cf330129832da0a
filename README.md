# Auckland-IOTLB

Auckland-IOTLB is the PASID-tagged translation cache of a data-center GPU's
shared-virtual-memory IOMMU. Four translation ports send a PASID and a 36-bit
virtual page number and get back a physical page number with permissions. The
top level, `iotlb_top`, compresses each PASID into a 5-bit context ID and
spreads the requests over eight copies of one hardened slice, `iotlb_slice`,
each a 256-set, 4-way TLB built from eight `fakeram_256x64` macros (64 in
all). It is built on ASAP7 in two speed grades of one RTL: a 900 MHz core
clock, and a 1 GHz core clock in the same outlines and floorplan. The design
is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the hand-off in
[doc/integration.rst](doc/integration.rst), release 1.2 in
[doc/release-1.2.rst](doc/release-1.2.rst), and the fault log change of
release 1.3 in [doc/release-1.3.rst](doc/release-1.3.rst).

<img src="runs/top_routed.png" width="480" alt="The routed top level: eight slices in two rows around the spine">

**Release 1.2 (commit 78f8492) is the signed-off release: both grades say
SIGNOFF PASS at both levels, and every project check of both grades passed,
all in one run** of commit 188efae, `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout with an empty build folder (`runs/release_1.2.rst`).

**Release 1.3 is not signed off.** It changes the fault log so that it keeps
the first fault and flags later ones (bit 30), as an ECO on the routed top
of each grade; the slices do not change. The frozen design keeps its RTL,
bench and scripts, and the change stands as patches in `eco/` and a scripted
stage on each grade's routed top (`runs/eco_fault_log.rst`). In the working
build of commit 2cd7caf, which started from release 1.2's databases byte for
byte, the ECO'd tops pass every check of sign-off but `record`, whose rows
only a run with `--record` writes (the 1 GHz top's bench, coverage, mutants
and gate simulation in a second run, because the first began before the
bench patch was complete), and every project check but one: flat
hold of the 1 GHz grade at FF reads -0.2 ps (`signoff/pending`). The release
run of release 1.3 has not been made.

## Targets and results

The table gives the design of release 1.3, with the ECO'd top, in both
grades. The slices are release 1.2's, so their figures come from the release
1.2 run of commit 188efae (`runs/release_1.2.rst`). The figures of the top
and of the whole block come from the working build of commit 2cd7caf, whose
base databases are release 1.2's byte for byte: sign-off of
`signoff/iotlb_top_eco.toml` and `signoff/iotlb_top_1ghz_eco.toml` and the
project's own checks on the ECO'd tops (`runs/eco_fault_log.rst`). They are
not yet from a release run. Release 1.2's own figures are in
`runs/release_1.2.rst`. Both grades share the RTL, outlines, floorplan and
pins.

| Target | Limit | 900 MHz grade | 1 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 900 MHz and 1 GHz | 1.111 ns | 1.000 ns | constraints |
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | 7 cycles | ECO sign-off bench, `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles, equal to the model within 42 | 3,426 (model 3,440) | 3,433 (model 3,440) | ECO sign-off bench, `test=workload`; `check-model-figures` |
| Fault log keeps the first fault, More in bit 30 | `doc/interface.rst` | met | met | ECO sign-off bench, `test=apb` then `test=fault_log`; `equiv` against the patched RTL |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps (1.2); top +47.2 ps; flat +47.2 ps | slice +12.0 ps (1.2); top +27.4 ps; flat +27.7 ps | sign-off `slack`; `check-flat-timing` |
| Hold, every mode and corner | 0 ps | slice +10.2 ps (1.2); top +9.9 ps; flat +4.8 ps (FF) | slice +9.3 ps (1.2); top +8.1 ps; **flat -0.2 ps at FF, not met** | sign-off `slack`; `check-flat-timing` |
| Slice utilization | 53% | 52.63% | 52.77% | `check-utilization` |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | 17,199 um2 (1.2); 182,790 um2 | 17,199 um2 (1.2); 182,790 um2 | sign-off `goals` |
| Top channels | at most 12 um | 10.032 um | 10.032 um | `check-channels`, `check-top-floorplan` |
| SLVT share | at most 25% | 0% | 0% | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 70.0 ps (SS), 44.8 ps (FF) | 78.8 ps (SS), 49.3 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 540.8 ps (SS), 329.2 ps (FF) | 529.7 ps (SS), 324.0 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 13.8% (32.3 mW full, 4.5 mW idle) | 12.8% (35.9 mW full, 4.6 mW idle) | `check-idle-power` |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56% (1.2); top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | slice 0.60% (1.2); top 1.46%; sum 2.06% (VDD), 1.88% (VSS); estimates | sign-off `ir`; `check-ir-sum` |
| Coverage, lines and branches | at least 90% | slice 100%/100% (1.2); top 99.9%/99.5% | slice 100%/100% (1.2); top 99.9%/99.5% | sign-off `coverage` |
| Mutants caught | at least 26 of 30 | slice 27 of 30 (1.2), top 27 of 30 (control: 17 (1.2) and 19 of 20) | slice 27 of 30 (1.2), top 27 of 30 (control: 17 (1.2) and 19 of 20) | sign-off `mutants` |
| Scan shift, every chain | pass; at most 400 flops a chain | 116 chains pass, the longest 382 flops | 116 chains pass, the longest 382 flops | `check-scan-shift` |
| Cells, synthesized / routed | slice 22,000, top 18,000 planned | slice 15,193 / 17,580 (1.2); top 28,054 / 38,994 | slice 15,163 / 17,705 (1.2); top 28,729 / 39,828 | sign-off `size`, `placement` |
| ECO: cells added, removed, moved | goals of the ECO configurations: at most 78 added, none moved | 62, 52, 0 | 62, 49, 0 | sign-off `frozen`, `goals` |
| Power at full load | none | slice 23.1 mW (1.2); top 197.0 mW with eight slices; estimates | slice 25.5 mW (1.2); top 217.7 mW with eight slices; estimates | sign-off `power` |
| Current per bump | none | largest 12.76 mA (VDD) and 12.46 mA (VSS), median 3.41 and 2.31 mA, of 65 VDD and 70 VSS bumps; estimates | largest 14.10 mA (VDD) and 13.75 mA (VSS), median 3.70 and 2.55 mA; estimates | `check-bump-current` |
| DRC, LVS, routing | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs`, `routing` |
| Hand-off set read flat, both modes, SS/TT/FF | met | with the ECO'd top: every session passes; setup +47.2 ps, hold +9.9 ps at worst | with the ECO'd top: every session passes; setup +27.8 ps, hold +8.1 ps at worst | `make handoff-read` |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. `runs/runs.rst` lists every layout run with its figures, and each
run that decided something has a short record beside it.

## Status

Closed:

- Specification, interface, integration notes, release notes and the design
  review record in `doc/`, the 1 GHz grade's clocking, budgets, spine timing,
  threshold plan and review findings G1 to G4 included; Murphi models
  (`make model`); full RTL of both levels, with the outlines stated in the
  specification, which the locked limits hold as goals.
- Both grades routed to GDS and signed off in full at both levels, in both
  modes, from a clean checkout with `make signoff`, which runs the two grades
  side by side and every project check for each; in the release run of
  commit 188efae every verdict and every check passed in the one run, which
  took 3 hours 15 minutes.
- The 1 GHz grade's closure: release 1.1 timed at 1.0 ns with every failing
  end sorted by cause (`runs/grade_1ghz_baseline.rst`), and the steps that
  closed it (`runs/grade_1ghz_closure.rst`): synthesis at the new period,
  two layout attempts on the tree and one on threshold voltages, an RTL
  change where the reports showed that layout could not close the paths
  from the response readies, slice budgets derived from the top's spine
  timing, and an LVT clock gate swap in the change stage.
- The hand-off set of each grade (`make handoff`), read as chip integration
  would (`make handoff-read`).
- The top's bump points are written from the grid's settings
  (`make bump-sources`, `signoff/iotlb_top.bumps.toml`), and both grades take
  the same list; CI checks the list against the settings.
- CI covers both grades: the early sign-off of the 1 GHz levels reads the
  placed layouts and slice views of the 900 MHz lane, and the ECO's patched
  sources and bench run in the top's bench lane. The last trial passed 24
  checks in 951 s in a fresh clone of commit 2d8c1bc
  (`runs/ci_lanes.rst`).

- The fault log change of release 1.3, as an ECO on each grade's routed
  top: interface rules edge by edge (`doc/interface.rst`), RTL and bench
  patches in `eco/`, the patch stage (`make eco-layout`), and a sign-off
  configuration per grade with a `[frozen]` table and goals on the cells
  added and moved. In the working build both ECO'd tops pass every sign-off
  check but `record`, `frozen` and `equiv` included, and every project check
  but one (`runs/eco_fault_log.rst`). The patched bench fails, as it should,
  on release 1.2's RTL, and the locked bench fails on the patched RTL only
  on the fault log. `make handoff` and `make handoff-read` wrote and read
  each grade's set with the ECO'd top in the working build, and every
  session passed; the manifest names the `fault_log` ECO.

Open:

- Release 1.3 has no release run yet: `make signoff SIGNOFF_FLAGS=--record`,
  `make handoff` and `make handoff-read` from a clean checkout with an empty
  build folder. That run also writes the rows of the ECO configurations in
  `runs/signoff.csv`, whose absence fails sign-off's `record` check now;
  the two `record` rows of `signoff/pending` go once it has.
- Flat hold of the ECO'd 1 GHz top at FF is -0.2 ps, against +0.7 ps in
  release 1.2, on the same input path (`tr1_req_data[0]`). The path is
  unchanged, but its budget now counts from a reference register whose
  clock arrives 0.9 ps earlier, because the port budgets follow the
  register nearest the mean clock arrival. The miss stands in
  `signoff/pending`, so the 1 GHz grade of release 1.3 is not signed off.
  More hold margin on the translation inputs, added by the ECO stage, is
  the way out; it was not tried.
- Mutant 27 (`rtl/iotlb_missq.sv`, in the slice) and control mutant 105
  survive the ECO configurations' draw besides mutants 2 and 18, with 27 of
  30 caught against a bar of 26. No mutant of the draw lies in the changed
  fault log; 15 hand-written mutants of the log were each caught by the
  patched bench. Mutant 27 has no better test yet.
- The patched bench does not test the read latency of the log (a read
  shows a fault two cycles after its delivery): its reads come long after
  the deliveries.
- Hold margins are thin. The 1 GHz grade holds +9.3 ps at the slice and
  +8.1 ps at the top, below the change stage's 10 ps margin, and flat hold
  of the whole block at FF reads +1.8 ps (900 MHz) and +0.7 ps (1 GHz), on
  input port paths whose 0 ps minimum delay the flat session counts from
  another reference register than sign-off's top does. At the 1 GHz top,
  hold repair reached +10.1 ps by its own estimate before the 99 new
  buffers were placed and routed, and the routed result read +8.1 ps
  (the change stage's log); a repair aim above the margin that the stage
  checks would leave room for that loss, but it changes the layout and was
  not tried. These figures are release 1.2's; on the ECO'd tops flat hold
  at FF reads +4.8 ps (900 MHz) and -0.2 ps (1 GHz), the miss listed above.
- The 1 GHz slice budgets were derived from the top of the closure run. On
  the release's top, the top's part of `req_valid` is 0.1 ps and that of
  `flush_done` 41 ps over its budget. Flat timing passes, so the sum fits.
  A second round, derived from the release's top, is met by the released
  slice in every group (worst +6.5 ps at `req_valid`, `make budget-groups`)
  and by the top by construction. A trial build with it closed both levels
  at the change stage (slice +15.7 ps, top +23.3 ps setup) with the top's
  part of every path inside it (`runs/grade_1ghz_budgets_round2.rst`). It is
  not in the constraints: adopting it means building and signing off the
  1 GHz grade again.
- The working build's 1 GHz slice netlist differed from the clean builds'
  for the same recorded inputs (15,182 against 15,171 synthesized cells).
  Two clean release runs gave the same netlists and layouts byte for byte,
  and the thread count was ruled out, but the cause was not found. The
  release figures come from the clean builds.
- Top mutants 2 and 18 survive sign-off's draw in both grades. The slice
  watch catches both in the project's simulator runs, but sign-off's bench
  may not bind it, because it looks inside the design. The bars are met at
  both levels (`runs/bench_mutants.rst`).
- Cell counts stay off the plan with 4 ways (5 ways would need 80 macros
  against the specification's 64); the specification gives the routed sizes
  and their reasons.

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

Every build target serves one speed grade, the 900 MHz grade unless
`GRADE=1ghz` is given. The 900 MHz grade builds in `build/` and the 1 GHz
grade in `build/1ghz/`, each with its own constraints (`constraints/`),
design file and sign-off configurations (`signoff/iotlb_slice_1ghz.toml`,
`signoff/iotlb_top_1ghz.toml`).

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the fault log ECO's patched sources and bench, the bench in the project's simulator with the slice watch, the reference model's self-test, the bench's figures against the model, the hand-off figures script on damaged sets, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels of both grades, the floorplan and scan check of the placed top with its planted faults, and the bump list against the grid's settings |
| `make sim` | Every bench run in the simulator, at the grade's period |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route`, `make top-eco` | Each level to its change stage, the slice with GDS and picture; the top's route stage, then its change stage |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-top-views`, `make eco-top-signoff` | Release 1.3's fault log ECO: the patches of `eco/` applied to a copy in `build/eco/src`, the patched top's synthesis, the patch stage on the routed top (`8_fault_log`), its views and its sign-off |
| `make slice-views`, `make top-views` | Each level's views: GDS, LEF, Liberty per corner, timing and LVS netlists, SPEF, SDC of both modes |
| `make signoff` | Both grades side by side, every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks; the log of each grade is `build/signoff-GRADE.log` |
| `make signoff-900mhz`, `make signoff-1ghz` | The same for one grade |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop included, on the ECO'd top; `CHECKED_TOP=base` points them, `make signoff` and `make handoff` at release 1.2's top |
| `make handoff`, `make handoff-900mhz`, `make handoff-1ghz` | Every view of both levels of a grade in `build/handoff` or `build/1ghz/handoff`, with `FIGURES.rst` (pin map, supply pins, insertion delays) and a `MANIFEST` of the grade, sizes, SHA-256 sums and the commit |
| `make handoff-read` | Each grade's hand-off set read as chip integration does: abstracts against their Liberty views, and flat timing of both modes at SS, TT and FF |
| `make check-model-figures` | The bench's hit latency and lookup rate against the reference model (`make check-model-figures-fails` shows it failing on damaged logs) |
| `make worst-paths` | The ten worst setup and hold ends of each level, mode and corner on sign-off's layout |
| `make failing-ends` | Every failing setup end of each level and flat, by cause (`FAILING_FLOW=1` reads the change stage's databases) |
| `make spine-budgets` | The top's part of each slice interface on the routed top, from which the slice budgets of the 1 GHz grade are derived |
| `make budget-groups` | The routed slice's worst slack at each group of its port budgets; with `BUDGET_TRY="group=ps ..."` the same layout timed with other budgets, to judge a new derivation |
| `make bump-sources`, `make check-bump-sources` | The bump points of the top's sign-off configurations, written from the grid's settings, and the check that the committed list matches them |
