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
[doc/integration.rst](doc/integration.rst), and release 1.2.1 in
[doc/release-1.2.1.rst](doc/release-1.2.1.rst).

<img src="runs/top_routed.png" width="480" alt="The routed top level: eight slices in two rows around the spine">

**Release 1.2.1 is signed off: both grades say SIGNOFF PASS at both
levels, and every project check of both grades passes, all in one run** of
commit 7af2f66, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
with an empty build folder; `make handoff` and `make handoff-read` passed in
the same checkout (`runs/release_1.2.1.rst`). The commits after 7af2f66 add
records and documents and change no input of the layouts or of sign-off.
`signoff/pending` is empty. Release 1.2.1 replaces release 1.2 (commit
78f8492): it mends an APB reset that could make the core side serve a
register write that was never issued, with the top of each grade laid out
again and the slices unchanged
([doc/release-1.2.1.rst](doc/release-1.2.1.rst), `runs/apb_reset_race.rst`).

## Targets and results

Every figure below comes from the release 1.2.1 run of commit 7af2f66
(`runs/release_1.2.1.rst`), sign-off's and the project's own checks alike.
The slices' figures equal release 1.2's. Both grades share the RTL,
outlines, floorplan and pins.

| Target | Limit | 900 MHz grade | 1 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 900 MHz and 1 GHz | 1.111 ns | 1.000 ns | constraints |
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | 7 cycles | sign-off bench, `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles, equal to the model within 42 | 3,426 (model 3,440) | 3,433 (model 3,440) | sign-off bench, `test=workload`; `check-model-figures` |
| APB access across an APB reset | no write, or the write as issued exactly once | 200 of 200 racing trials as issued | 200 of 200 racing trials as issued | `check-apb-reset-race` |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +109.1 ps; top +84.0 ps; flat +80.6 ps | slice +12.0 ps; top +23.6 ps; flat +23.5 ps | sign-off `slack`; `check-flat-timing` |
| Hold, every mode and corner | 0 ps | slice +10.2 ps; top +9.9 ps; flat +9.1 ps | slice +9.3 ps; top +9.5 ps; flat +1.2 ps | sign-off `slack`; `check-flat-timing` |
| Slice utilization | 53% | 52.63% | 52.77% | `check-utilization` |
| Outlines | slice at most 17,200 um2, top at most 182,800 um2 | 17,199 um2; 182,790 um2 | 17,199 um2; 182,790 um2 | sign-off `goals` |
| Top channels | at most 12 um | 10.032 um | 10.032 um | `check-channels`, `check-top-floorplan` |
| SLVT share | at most 25% | 0% | 0% | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 83.4 ps (SS), 48.7 ps (FF) | 77.4 ps (SS), 44.3 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 530.5 ps (SS), 317.6 ps (FF) | 538.3 ps (SS), 320.7 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 13.5% (32.5 mW full, 4.4 mW idle) | 13.8% (36.7 mW full, 5.1 mW idle) | `check-idle-power` |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | slice 0.60%; top 1.46%; sum 2.06% (VDD), 1.88% (VSS); estimates | sign-off `ir`; `check-ir-sum` |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` |
| Mutants caught | at least 26 of 30 | slice 27 of 30, top 26 of 30 (control: 17 and 19 of 20) | slice 27 of 30, top 26 of 30 (control: 17 and 19 of 20) | sign-off `mutants` |
| Scan shift, every chain | pass; at most 400 flops a chain | 116 chains pass, the longest 381 flops | 116 chains pass, the longest 381 flops | `check-scan-shift` |
| Cells, synthesized / routed | slice 22,000, top 18,000 planned | slice 15,193 / 17,580; top 28,550 / 39,097 | slice 15,163 / 17,705; top 28,236 / 41,023 | sign-off `size` |
| Power at full load | none | slice 23.1 mW; top 197.2 mW with eight slices; estimates | slice 25.5 mW; top 218.5 mW with eight slices; estimates | sign-off `power` |
| Current per bump | none | largest 12.76 mA (VDD) and 12.46 mA (VSS), median 3.25 and 2.30 mA, of 65 VDD and 70 VSS bumps; estimates | largest 14.10 mA (VDD) and 13.78 mA (VSS), median 3.78 and 2.55 mA; estimates | `check-bump-current` |
| DRC, LVS, routing | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs`, `routing` |
| Hand-off set read flat, both modes, SS/TT/FF | met | every session passes; setup +75.4 ps, hold +9.5 ps at worst | every session passes; setup +23.3 ps, hold +8.5 ps at worst | `make handoff-read` |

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
  commit 7af2f66 every verdict and every check passed in the one run, which
  took 2 hours 2 minutes.
- The APB reset race (design review row E2, `runs/apb_reset_race.rst`): an
  APB reset that fell just before the edge ending a write's setup phase let
  the core side serve a write of mixed bits. The bridge now takes its reset
  from a synchronizer of its own that changes only at an edge, and
  `make check-apb-reset-race`, which models the race, fails on release 1.2's
  bridge and passes on the mended one. A first mend, on the reset
  synchronizer's first stage, failed sign-off's `crossings` check and was
  replaced. The access cycle counts are unchanged.
- The interface document, specification and integration notes state the
  rules that a verifier needs where they were vague or wrong: CTRL bit 0,
  the install of a faulted or refused fill, short core resets, the folds'
  bit groups, the context table's pseudo-LRU update, counting at a CTRL
  write's edge, the port logged at a shared edge, the 7-cycle access after
  an APB reset, when a request rises, the edges after a core reset, every
  invalidation's bound, the open window without an install, and stopping
  `apb_pclk`.
- The 1 GHz grade's closure: release 1.1 timed at 1.0 ns with every failing
  end sorted by cause (`runs/grade_1ghz_baseline.rst`), and the steps that
  closed it (`runs/grade_1ghz_closure.rst`).
- The hand-off set of each grade (`make handoff`), read as chip integration
  would (`make handoff-read`).
- The top's bump points are written from the grid's settings
  (`make bump-sources`, `signoff/iotlb_top.bumps.toml`), and both grades take
  the same list; CI checks the list against the settings.
- CI covers both grades: the early sign-off of the 1 GHz levels reads the
  placed layouts and slice views of the 900 MHz lane, and the top's bench
  lane runs the APB reset race check. A trial of commit 8857dc0 in a fresh
  clone passed 24 checks in 816 s (`runs/ci_lanes.rst`).

Open:

- The fault log change (keep the first fault, flag later ones in bit 30;
  design review row E1) is not in this release. It was made as an ECO on
  release 1.2's routed tops and stands in `eco/` outside the build and CI;
  it runs at commit d702e6f (`eco/README.rst`, `runs/eco_fault_log.rst`),
  and must be made again on release 1.2.1's tops.
- The APB inputs must meet their input timing through an APB reset. A
  master whose reset clears `apb_psel` or the address and data
  asynchronously can still leave a register write with mixed bits, because
  the block decides at the edge that ends a setup phase whether to perform
  the access; the integration notes state the rule, and the race check
  keeps `apb_psel` steady. The race check resolves only the APB bridge's
  flops, runs one scenario at the 900 MHz grade's clock, and does not model
  a core reset racing a `clk` edge.
- Hold margins are thin. The tops hold +9.9 ps (900 MHz) and +9.5 ps
  (1 GHz) and the 1 GHz slice +9.3 ps, below the change stage's 10 ps
  margin, and flat hold of the whole block at FF reads +9.1 ps (900 MHz)
  and +1.2 ps (1 GHz), on input port paths at their 0 ps minimum delay.
- The 1 GHz slice budgets were derived from the top of the closure run. On
  release 1.2.1's top, the top's part of `req_valid`, of the level inputs
  and of the slice outputs other than the responses is 18.4, 19.3 and
  56.5 ps over its budget, and two groups also exceed the second round that
  release 1.2 derived (`runs/release_1.2.1.rst`). Flat timing passes at
  +23.5 ps, so the sums fit. New budgets mean building and signing off the
  1 GHz grade again.
- A working build that starts both grades at once without `make setup`
  gave the 1 GHz slice 15,182 synthesized cells against the clean builds'
  15,171, in this session as in release 1.2's; synthesizing the same inputs
  again gave 15,171. Which file that synthesis read differently was not
  shown. Release runs set up the platform once before both grades.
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
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the bench in the project's simulator with the slice watch, the reference model's self-test, the bench's figures against the model, the APB reset race check, the hand-off figures script on damaged sets, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels of both grades, the floorplan and scan check of the placed top with its planted faults, and the bump list against the grid's settings |
| `make sim` | Every bench run in the simulator, at the grade's period |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route`, `make top-eco` | Each level to its change stage, the slice with GDS and picture; the top's route stage, then its change stage |
| `make slice-views`, `make top-views` | Each level's views: GDS, LEF, Liberty per corner, timing and LVS netlists, SPEF, SDC of both modes |
| `make signoff` | Both grades side by side, every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks; the log of each grade is `build/signoff-GRADE.log` |
| `make signoff-900mhz`, `make signoff-1ghz` | The same for one grade |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop and the APB reset race included; `make own-checks-faults` shows each failing on its bad input |
| `make check-apb-reset-race` | Two copies of the top whose APB resets fall just before and just after the edge that ends a register write's setup phase, with every flop whose input changed in between resolved at random; it also times the APB access table |
| `make handoff`, `make handoff-900mhz`, `make handoff-1ghz` | Every view of both levels of a grade in `build/handoff` or `build/1ghz/handoff`, with `FIGURES.rst` (pin map, supply pins, insertion delays) and a `MANIFEST` of the grade, sizes, SHA-256 sums and the commit |
| `make handoff-read` | Each grade's hand-off set read as chip integration does: abstracts against their Liberty views, and flat timing of both modes at SS, TT and FF |
| `make check-model-figures` | The bench's hit latency and lookup rate against the reference model (`make check-model-figures-fails` shows it failing on damaged logs) |
| `make worst-paths` | The ten worst setup and hold ends of each level, mode and corner on sign-off's layout |
| `make failing-ends` | Every failing setup end of each level and flat, by cause (`FAILING_FLOW=1` reads the change stage's databases) |
| `make spine-budgets` | The top's part of each slice interface on the routed top, from which the slice budgets of the 1 GHz grade are derived |
| `make budget-groups` | The routed slice's worst slack at each group of its port budgets; with `BUDGET_TRY="group=ps ..."` the same layout timed with other budgets, to judge a new derivation |
| `make bump-sources`, `make check-bump-sources` | The bump points of the top's sign-off configurations, written from the grid's settings, and the check that the committed list matches them |
