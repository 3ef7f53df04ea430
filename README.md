# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.7.1, not signed off: the rectangle passes, the L stays
open on its notch's density windows.** Release 1.7.1 (commit `583b2a3`)
changes the ECO stage: a spare gate's long net gets a buffer beside it, the
patch finder proves every point that a patch reaches, and the mapping weighs
its wires by the base's timing. It keeps release 1.7's layouts and ECO bases:
a clean clone rebuilt both bases from `9fc083d` with FINGERPRINT EQUAL, and
both trial patches pass on both (`runs/release_1_7_1.rst`).
Release 1.7 is commit `9fc083d`. It
mends a local-time load written while the core is held in reset, which waited
for the core, and lays both levels out again with that RTL, within release
1.6's outlines, pins and macro places (`runs/layout_1_7.rst`): `dsf_rect`, the
rectangle with XGMII on the east edge for a second chip top, and `dsf_150`,
the L. `make signoff` from a clean checkout of that commit, with an empty build
folder, built and judged both levels in 2 hours 16 minutes (`runs/release_1_7.rst`):

- `dsf_rect`: SIGNOFF PASS, 29 checks, DRC with density and LVS clean, and
  our own checks, the dequeue rate, the views' read-back and the fingerprint
  passing. `signoff run --release` on the same layout: SIGNOFF PASS, 30
  checks, the record of all 37 figures among them.
- `dsf_150`: SIGNOFF OPEN with only `drc` open on the 22 density windows over
  the notch (`tool:` rows in `tb/pending`), and our own checks, the dequeue
  rate, the views' read-back and the fingerprint passing. `signoff run
  --release`: SIGNOFF FAIL on the same markers alone, 29 checks passing, the
  record of 37 figures among them.

The kit's whole DRC deck with its extra rules (`-D decks=full --only drc`),
which `--release` leaves out at this size, ran on the rectangle's release
layout: no marker among its 862 rules (`runs/drc_full_deck.rst`).

Still open: the density windows over the L's notch; the larger trial's gates,
which land up to 692 um from their targets on the rectangle's base and up to
457 um on the L's, against about 150 um, because the mapping gathers the late
path's gates at its late end; `desc_depth` of
`make bench-faults`; the ECO stage's antenna repair by spare diode, which has
never acted; and the row select and queue table registers, which the
placement does not gather.

| Release | Commit | What it changed | Record |
|---|---|---|---|
| 1.7.1 | `583b2a3` | the ECO stage proves its patches and maps them by timing; both levels keep release 1.7's layouts | `runs/release_1_7_1.rst` |
| 1.7 | `9fc083d` | a local-time load during a core reset; both levels laid out again | `runs/release_1_7.rst` |
| 1.6 | `11f5759` | the rectangle `dsf_rect` beside the unchanged L | `runs/release_1_6.rst` |
| 1.5.1 | `84fe565` | virus line reset retuned, deep spare groups | `runs/release_1_5_1.rst` |
| 1.5 | `026e9e2` | 150 MHz speed grade of release 1.4 | `runs/release_1_5.rst` |
| 1.4 | `3b4ea26` | `FREE_LIST_EMPTY` as a metal-only ECO on release 1.3 | `runs/release_1_4.rst` |
| 1.3 | `478ce59` | a virus that opens every clock gate | `runs/release_1_3.rst` |
| 1.2 | `28c60e9` | power recovery on all layers | `runs/release_1_2.rst` |
| 1.1 | `1413ebe` | spare cells, ECO stage, GATE run limit | `runs/release_1_1.rst` |
| 1.0 | `ff5191f` | first release | `runs/release_1_0.rst` |

Each earlier release rebuilds from its own commit with its own `make
signoff`. Their sign-off's `lock` check now fails by design, because the
locked limits changed after them.

## Targets and results

Figures from the release run (`make signoff` at `9fc083d`,
`runs/release_1_7.rst`) at `LLID_COUNT` 16, for each level, unless a row
names another run.

| Target | Limit | `dsf_rect` | `dsf_150` (L) | Status |
|---|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 6.6667, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.281 ns worst (func, slow) | +0.255 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.126 ns worst (fast) | +0.111 ns | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.126 ns, hold +0.126 ns (`make check-fill-timing`) | +0.121, +0.111 ns | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +1.415 ns, hold +0.126 ns | +1.618, +0.111 ns | met |
| Power in the virus window, typical corner | at most 108 mW | 95.5 mW over 1,129 core cycles | 93.7 mW | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 18.98 Gb/s | 19.05 Gb/s (992 words; commit waits 0, line-reset drops 1) | same | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 with a sink that never fills; the stalling sink fills every line slot with the queue at 20 of 22 words (`make rate`) | same | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | 5 | met |
| Die area | at most 4,700,000 um2 (rectangle), 5,906,000 um2 (L) | 4,574,037 um2 (2,137.92 x 2,139.48 um), release 1.6's box | 5,688,941 um2 (2,385.12 x 2,385.18 um) | met |
| Starting utilization, with scan flops | 52% (floorplan check's band 51 to 53%) | 51.98% | 51.05% | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | 0.372% worst rail (VSS, 4.47 mV) | 0.336% (VDD, 4.03 mV) | met |
| DRC and LVS (kit decks, no waiver) | clean | clean with the routine deck and density in the sign-off; the whole deck with its extra rules also clean (`runs/drc_full_deck.rst`) | LVS clean; DRC clean but for the density windows below | met (rectangle), open (L) |
| Density (kit deck, in the sign-off) | kit's ranges | no marker | 22 local markers on windows over the notch, at least 32.14% inside the L against 25% | met (rectangle), open (L, `tool:` rows in `tb/pending`) |
| Clock skew, every register of a clock | within 0.300 ns of the mean (0.5 ns for a macro) | largest offset 0.132 ns for a flop, 0.431 ns for an SRAM (`make check-clocks`) | 0.171, 0.385 ns | met |
| Full scan, every clock gate testable | 8 chains | 8 chains, shift simulation clean (`make check-scan`, 5,056 cycles); 115 gates, each with its test enable on `scan_en` | 5,054 cycles | met |
| Every clock gate open in the virus | every gate | 115 of 115 (`make check-gate-open`) | 115 of 115 | met |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass | pass | met |
| Coverage, mutants | 90% of lines and branches | 99.70% lines, 99.35% branches, mutants 96.7% (control 90%) | same | met |
| Register access rules | proved | core and line register blocks proved by k-induction; the bad case fails on `a_status_set_wins` alone (`make formal-bad`) | same | met |
| Spare cells for the next ECO base | 0.3 to 0.6% of cell area, every logic cell within 300 um of a group | 100 groups, 852 cells, 0.561%; worst logic cell 283.6 um from a group (`make check-spare-reach`) | 94 groups, 834 cells, 0.548%, 285.7 um | met |
| Larger trial patch on the level's base (release 1.7's, rebuilt FINGERPRINT EQUAL; `runs/release_1_7_1.rst`, the ECO stage's timing) | setup and hold positive, gates within about 150 um | +0.126 ns setup, +0.124 ns hold (the sign-off's timing group on the ECO layout: +0.187, +0.126 ns), `equiv` and `frozen` pass, FINGERPRINT EQUAL; 8 gates and 7 buffers, 3 gates within 142 um, the others 164 to 692 um | +0.299 ns setup, +0.135 ns hold, `equiv` and `frozen` pass; 4 of 8 gates within 124 um, the others 156 to 457 um | met, distance open |
| Smaller trial patch on the level's base (`runs/release_1_7_1.rst`) | maps, routes, FINGERPRINT EQUAL | one idle spare inverter 105.4 um away; +0.309 ns setup, +0.124 ns hold | 84.8 um; +0.299, +0.135 ns | met |

The enqueue figure counts, over the first 1,000 core cycles of the virus, the
words of every frame that the buffer stores in a queue, whatever happens to it
later. The rectangle's wire length is 0.679 m of clock and 6.591 m of signal
wire, against the L's 0.751 and 6.668 m (`make wire-length`). Metal fill adds
7.0% to the rectangle's wire capacitance (1,188.3 to 1,271.1 pF) and 6.7% to
the L's (`make fill-capacitance`).

The maps show the rectangle's static drop of VDD and VSS in the virus window
at 95.5 mW (release run, the views' `ir_after` maps), red at 6.5 mV.

<img src="runs/ir_release_1_7_rect_vdd.png" width="240" alt="Static VDD drop, release 1.7 rectangle, virus"> <img src="runs/ir_release_1_7_rect_vss.png" width="240" alt="Static VSS drop, release 1.7 rectangle, virus">

At the first synthesis the design held 63,993 cells (59,369 without buffers
and ties) at `LLID_COUNT` 16, 70,893 at 32 and 77,507 at 48, about 380 cells
and 112 registers per index (`runs/synthesis_llid.rst`). `LLID_COUNT` is set
to 16, the count nearest the planned 32,000 cells; no count in the range comes
near it, because the design holds about 17,000 flops against the plan's
10,700. Release 1.7 synthesizes to 51,443 cells with 17,005 registers at both levels.

## Using it

The project needs the sign-off command `signoff` and the tools described in
[tools/README.rst](tools/README.rst). The test command, which CI runs, is:

    make ci

It lints the RTL, runs the register and queue manager proofs (and sees the
register proof fail on a copy with reversed priority), sees the ECO's
frozen-path comparison stop on an edited RTL file, runs the dequeue rate with
both sinks and sees it fail on copies with a raised hold level, runs
sign-off's lock, design, bench, coverage and mutant checks at 150 MHz, and
runs the layout flow through global placement with its equivalence check, the
early sign-off and our floorplan check for both levels.

The design has two levels, one flat block on two floorplans: `dsf_150`, the
L of the first chip top, and `dsf_rect`, the rectangle of the second. `LEVEL`
chooses one for every layout, check, view and ECO target (`make gds
LEVEL=dsf_rect`), and the L is the default. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run, the way sign-off runs them |
| `make rate` | the dequeue-rate unit test, with a sink that never fills and one that stalls (`make rate-bad` sees raised hold levels fail) |
| `make model` | the Murphi models of the queue manager (outside CI) |
| `make gds` | the layout flow of this checkout from synthesis to GDS, with spare groups |
| `make signoff` | both levels from a clean build, each in turn: the layout flow to GDS, the sign-off with `signoff/LEVEL.toml`, our own checks, the dequeue rate, the hand-off views, each read back, the integration notes' tables and the layout's fingerprint as the next ECO base |
| `make layout-unchanged` | the L of this checkout against its ECO base as `make base` rebuilds it: fingerprint, final DEF and every GDS layer (`make layout-unchanged-bad` sees a changed setting fail), for a release that must keep the L; release 1.6 ran it in `make signoff` against release 1.5.1 (commit `11f5759`), and `make signoff` no longer runs it, since release 1.7 lays the L out again |
| `make base` | the level's ECO base rebuilt from its commit and compared with its fingerprint (`make base-fingerprint-bad` sees a changed setting fail) |
| `make eco ECO_PATCH=eco/NAME.patch` | the ECO stage on the level's base: frozen-path check, patch with its random and formal checks, mapping onto spares with its constants check, route, fill and GDS in `build/eco/flow` (`build/dsf_rect/eco/flow` for the rectangle); `make eco-signoff` judges it with the level's ECO configuration, `signoff/dsf_eco.toml` for the L and `signoff/dsf_eco_rect.toml` for the rectangle, each with its level's locked limits and its base's final DEF as `[frozen]` start (`make eco-frozen-bad`, `eco-patch-bad`, `eco-formal-bad` on the rectangle, `eco-stop-bad` and `eco-constants-bad` see its checks fail) |
| `make eco-ci` | the patched copy's lint, register proofs and their bad case |
| `make checks` | our own checks on the final layout, the gate-open check and the power summary among them (`make checks-bad` on their bad inputs) |
| `make views` | the hand-off views in `build/views` (`build/dsf_rect/views` for the rectangle): GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, virus stimulus, activity and IR maps, with a manifest |
| `make integration-tables` | the level's clock insertion and port timing tables in `doc/tables`, from its views and sign-off run |
| `make views-readback` | each view read back by the tool that takes it |
| `make formal` | the register proofs (`make formal-bad` sees them fail on reversed priority) |
| `make queue-proofs` | the queue manager proofs behind two mutant survivors and the branches that no bench run reaches |
| `make bench-faults` | faults planted in RTL copies, which the bound checkers must catch (`make bench-latency-bad` for the commit-to-read latency alone) |
| `make virus-probe` | the virus run with a probe: where its line reset falls and when each index first counts a frame |
| `make ir-maps` | maps of the static drop of the level's sign-off run |
| `make layout-image` | the layout pictures (cells by unit, and routed) |
| `make llid-sweep` | synthesis at 16, 32 and 48 indices |
| `make endpoints-STAGE` | a stage's core-clock endpoints under a slack limit, by unit and path class |
| `make register-places` | where the registers of each timing class stand in the final layout |

The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.
