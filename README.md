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
[doc/integration.rst](doc/integration.rst), and release 1.2 in
[doc/release-1.2.rst](doc/release-1.2.rst).

<img src="runs/top_routed.png" width="480" alt="The routed top level: eight slices in two rows around the spine">

**Release 1.2 is commit 78f8492. Both grades say SIGNOFF PASS at both
levels, and every project check of both grades passes, all in one run.** The
release run of commit 188efae, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout with an empty build folder, gave SIGNOFF PASS for the slice
and the top of each grade and passed every project check of each grade, and
`make handoff` and `make handoff-read` passed in the same checkout
(`runs/release_1.2.rst`). The commits after the release add records, a
report target (`make budget-groups`) and its script, and change no input of
the layouts or of sign-off. `signoff/pending` is empty. Release 1.2 replaces
release 1.1 (commit 2009cf3), adds the 1 GHz grade, and changes the RTL of
the register file and the response crossbar so that the response readies
end at flops ([doc/release-1.2.rst](doc/release-1.2.rst)).

## Targets and results

Every figure below comes from the release 1.2 run of commit 188efae
(`runs/release_1.2.rst`), sign-off's and the project's own checks alike. An
earlier run of commit da22e39 gave the same layouts, byte for byte, and the
same figures. Both grades share the RTL, outlines, floorplan and pins.

| Target | Limit | 900 MHz grade | 1 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 900 MHz and 1 GHz | 1.111 ns | 1.000 ns | constraints |
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | 7 cycles | sign-off bench, `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles, equal to the model within 42 | 3,426 (model 3,440) | 3,433 (model 3,440) | sign-off bench, `test=workload`; `check-model-figures` |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps; top +47.2 ps; flat +47.2 ps | slice +12.0 ps; top +27.5 ps; flat +28.0 ps | sign-off `slack`; `check-flat-timing` |
| Hold, every mode and corner | 0 ps | slice +10.2 ps; top +10.1 ps; flat +1.8 ps | slice +9.3 ps; top +8.1 ps; flat +0.7 ps | sign-off `slack`; `check-flat-timing` |
| Slice utilization | 53% | 52.63% | 52.77% | `check-utilization` |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | 17,199 um2; 182,790 um2 | 17,199 um2; 182,790 um2 | sign-off `goals` |
| Top channels | at most 12 um | 10.032 um | 10.032 um | `check-channels`, `check-top-floorplan` |
| SLVT share | at most 25% | 0% | 0% | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 69.6 ps (SS), 44.8 ps (FF) | 78.8 ps (SS), 49.3 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 540.4 ps (SS), 329.2 ps (FF) | 529.7 ps (SS), 324.0 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 13.8% (32.3 mW full, 4.5 mW idle) | 12.8% (35.8 mW full, 4.6 mW idle) | `check-idle-power` |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | slice 0.60%; top 1.46%; sum 2.06% (VDD), 1.88% (VSS); estimates | sign-off `ir`; `check-ir-sum` |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` |
| Mutants caught | at least 26 of 30 | slice 27 of 30, top 26 of 30 (control: 17 and 19 of 20) | slice 27 of 30, top 26 of 30 (control: 17 and 19 of 20) | sign-off `mutants` |
| Scan shift, every chain | pass; at most 400 flops a chain | 116 chains pass, the longest 381 flops | 116 chains pass, the longest 381 flops | `check-scan-shift` |
| Cells, synthesized / routed | slice 22,000, top 18,000 planned | slice 15,193 / 17,580; top 28,095 / 38,984 | slice 15,163 / 17,705; top 28,913 / 39,815 | sign-off `size` |
| Power at full load | none | slice 23.1 mW; top 196.9 mW with eight slices; estimates | slice 25.5 mW; top 217.6 mW with eight slices; estimates | sign-off `power` |
| Current per bump | none | largest 12.76 mA (VDD) and 12.45 mA (VSS), median 3.41 and 2.31 mA, of 65 VDD and 70 VSS bumps; estimates | largest 14.10 mA (VDD) and 13.75 mA (VSS), median 3.70 and 2.55 mA; estimates | `check-bump-current` |
| DRC, LVS, routing | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs`, `routing` |
| Hand-off set read flat, both modes, SS/TT/FF | met | every session passes; setup +47.2 ps, hold +9.8 ps at worst | every session passes; setup +27.4 ps, hold +8.1 ps at worst | `make handoff-read` |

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
  placed layouts and slice views of the 900 MHz lane. The last trial passed
  23 checks in 884 s in a fresh clone of commit e86152a
  (`runs/ci_lanes.rst`).

Open:

- Hold margins are thin. The 1 GHz grade holds +9.3 ps at the slice and
  +8.1 ps at the top, below the change stage's 10 ps margin, and flat hold
  of the whole block at FF reads +1.8 ps (900 MHz) and +0.7 ps (1 GHz), on
  input port paths whose 0 ps minimum delay the flat session counts from
  another reference register than sign-off's top does. At the 1 GHz top,
  hold repair reached +10.1 ps by its own estimate before the 99 new
  buffers were placed and routed, and the routed result read +8.1 ps
  (the change stage's log); a repair aim above the margin that the stage
  checks would leave room for that loss, but it changes the layout and was
  not tried.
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
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the bench in the project's simulator with the slice watch, the reference model's self-test, the bench's figures against the model, the hand-off figures script on damaged sets, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels of both grades, the floorplan and scan check of the placed top with its planted faults, and the bump list against the grid's settings |
| `make sim` | Every bench run in the simulator, at the grade's period |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route`, `make top-eco` | Each level to its change stage, the slice with GDS and picture; the top's route stage, then its change stage |
| `make slice-views`, `make top-views` | Each level's views: GDS, LEF, Liberty per corner, timing and LVS netlists, SPEF, SDC of both modes |
| `make signoff` | Both grades side by side, every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks; the log of each grade is `build/signoff-GRADE.log` |
| `make signoff-900mhz`, `make signoff-1ghz` | The same for one grade |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop included |
| `make handoff`, `make handoff-900mhz`, `make handoff-1ghz` | Every view of both levels of a grade in `build/handoff` or `build/1ghz/handoff`, with `FIGURES.rst` (pin map, supply pins, insertion delays) and a `MANIFEST` of the grade, sizes, SHA-256 sums and the commit |
| `make handoff-read` | Each grade's hand-off set read as chip integration does: abstracts against their Liberty views, and flat timing of both modes at SS, TT and FF |
| `make check-model-figures` | The bench's hit latency and lookup rate against the reference model (`make check-model-figures-fails` shows it failing on damaged logs) |
| `make worst-paths` | The ten worst setup and hold ends of each level, mode and corner on sign-off's layout |
| `make failing-ends` | Every failing setup end of each level and flat, by cause (`FAILING_FLOW=1` reads the change stage's databases) |
| `make spine-budgets` | The top's part of each slice interface on the routed top, from which the slice budgets of the 1 GHz grade are derived |
| `make budget-groups` | The routed slice's worst slack at each group of its port budgets; with `BUDGET_TRY="group=ps ..."` the same layout timed with other budgets, to judge a new derivation |
| `make bump-sources`, `make check-bump-sources` | The bump points of the top's sign-off configurations, written from the grid's settings, and the check that the committed list matches them |
