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

Figures come from `make signoff` in a clean checkout of commit fbe548c
(`runs/release_signoff.rst`), on the RTL frozen at commit bf4f327. Later
commits change only documents, records and the CI script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, top input to output register | at most 8 cycles | 7 cycles | bench `test=hit_latency` |
| Lookup rate, uniform addresses, sweeps running | at least 3,000 per 1,000 cycles | 3,426 (model predicts 3,440) | bench `test=workload` |
| Setup at SS with 5% OCV, 35 ps uncertainty | 0 ps | slice +110.8 ps; top +26.8 ps; flat +22.4 ps | sign-off runs; `check-flat-timing` |
| Hold, every mode and corner | 0 ps | slice +7.8 ps; top +12.5 ps; flat +9.7 ps (FF, inside a slice) | same runs |
| Slice utilization | 53% | 52.76% | `check-utilization` |
| Slice outline | 1.6:1 | 165.888 x 103.680 um | sign-off `size` |
| Top channels | at most 12 um | 10.03 um; die 693.648 x 263.520 um | `check-channels` |
| SLVT share | at most 25% | 0% | `check-vt-share` |
| Core clock skew, flat | at most 100 ps | 66.9 ps (SS), 41.4 ps (FF) | `check-clock-tree` |
| Core clock insertion delay, flat | at most 595 ps | 500.1 ps (SS), 301.6 ps (FF) | `check-clock-tree` |
| Idle standard-cell power | at most 15% of full load | 13.1% (32.2 mW full, 4.2 mW idle) | `check-idle-power` |
| Static IR drop, full-load window | slice 1%, top 2%, sum 3% per rail | slice 0.56%; top 1.32%; sum 1.88% (VDD), 1.70% (VSS); estimates | sign-off `ir`; `check-ir-sum` |
| Coverage, lines and branches | at least 90% | slice 100%/100%; top 99.9%/99.5% | sign-off `coverage` |
| Mutants caught | at least 26 of 30 | 26 of 30 at both levels | sign-off `mutants` |
| Scan shift, every chain | pass | 116 chains pass | `check-scan-shift` |
| Cells | slice 22,000, top 18,000 planned | slice 15,193 synthesized, 17,847 placed; top 27,604 synthesized, 53,440 of its own placed (taps and fill aside) | sign-off `size` |
| DRC, LVS, routing | clean | clean at both levels | sign-off runs |

Figures that rest on the SRAM's typical-only timing and power view are
estimates. `runs/runs.rst` lists every layout run with its figures, and each
run that decided something has a short record beside it.

## Status

Closed:

- Specification, interface, integration notes and the design review record
  in `doc/`; Murphi models (`make model`); full RTL of both levels, frozen
  at commit bf4f327 with the outlines stated in the specification.
- Both levels routed to GDS with hand-off views, and signed off in full in
  both modes from a clean checkout with `make signoff`, which also runs every
  project check. Both levels say SIGNOFF PASS and every project check passes.
- The testbench passes all twelve runs in the sign-off simulator and in the
  project's simulator (36.6 s); coverage and mutants pass at both levels and
  run in CI.

Open:

- CI is near its 20-minute aim but not within it: the three lanes of
  `scripts/ci.sh` took about 21 minutes on this machine, most of it in the top's
  mutant draw, plus the package installation.
- Cell counts stay below the plan with 4 ways (5 ways would need 80 macros
  against the specification's 64).
- Four mutants survive at each level, each with its reason in
  `runs/bench_mutants.rst`. The bar of 26 of 30 is met at both levels.

No violation was left for an ECO, so the flow has no ECO stage.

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
| `make ci` | The test command that `.ci/run` calls: the bench, coverage and mutants at both levels, the reference model's self-test, the slice through global placement with its equivalence proof and floorplan check, the early sign-off of both levels, and the floorplan and scan check of the placed top with its planted faults |
| `make sim` | Every bench run in the simulator |
| `make model` | The Murphi models of the message protocol and the slice pipeline (not in CI) |
| `make slice-route`, `make top-route` | Each level to a routed database and GDS |
| `make slice-views`, `make top-views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SDC |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make own-checks` | The project's own checks of the targets that the sign-off command does not measure, the slice-plus-top drop included |
