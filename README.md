# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.5.1, not signed off.** Release 1.5.1 is commit
`84fe565`. It keeps release 1.5's RTL, outline, pins, macro places and
150 MHz core clock, retunes the virus run so that every clock gate opens in
the power window, and lays the block out again with deeper spare groups as
the base for the next metal-only ECO (`runs/layout_1_5_1.rst`). `make
signoff` from a clean checkout of that commit, with an empty build folder,
ended in SIGNOFF OPEN with only `drc` open on the 22 density windows over the
notch, which `tb/pending` lists, and with our own checks, the dequeue rate,
the views' read-back and the fingerprint passing (`runs/release_1_5_1.rst`).
`signoff run --release` on the same layout passed 29 checks, the record of
all 37 figures among them, and failed on the same markers alone. The kit's density deck judges each 800 um window by its coverage of the whole
window. Our own check gives every such window's coverage inside the L at
30.78% or more against 25%. DRC and LVS take the SRAMs as black boxes.

Closed in release 1.5.1:

- Every clock gate opens in the virus window (115 of 115). The virus run is
  `+test=virus +virus_reset_after=985`, whose line reset cuts index 0's frame
  at 9,867.5 ns, after index 15's first count (`make virus-probe`). The
  hand-off's virus note repeats the run with that plusarg, and the views'
  read-back holds it to the power run's command line.
- Each unit of the queue manager, the builder and the realignment, the
  transmit FIFO and the line domain holds a deep spare group and an overflow
  group (91 groups, 825 cells, 0.540% of the cell area, every logic cell
  within 285.2 um of a group). Both trial patches map, route and pass their
  checks on the rebuilt base with FINGERPRINT EQUAL; the larger one keeps
  +0.203 ns setup, with 11 of its 12 gates within 158 um of their targets.

Still open: the density windows over the notch (`tool:` rows); the larger
trial's output gate, 193.9 um from its target; `desc_depth` of `make
bench-faults`, missed by its `mixed` run at 150 MHz and caught by eight other
runs; the ECO stage's antenna repair by spare diode, which has never acted;
and the row select and queue table registers, which the placement does not
gather (`make register-places`), though both classes close in the layout.

| Release | Commit | What it changed | Record |
|---|---|---|---|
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

Figures from the release run (`make signoff` at `84fe565`,
`runs/release_1_5_1.rst`) at `LLID_COUNT` 16, unless a row names another run.
Release 1.5's figure (`runs/release_1_5.rst`) stands beside each.

| Target | Limit | Measured | Release 1.5 | Status |
|---|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 6.6667, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.322 ns worst (func, slow) | +0.288 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.113 ns worst (fast) | +0.118 ns | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.205 ns, hold +0.113 ns (`make check-fill-timing`) | +0.183, +0.118 ns | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +0.971 ns, hold +0.113 ns | +0.773, +0.118 ns | met |
| Power in the virus window, typical corner | at most 108 mW | 94.9 mW over 1,129 core cycles | 95.8 mW over 1,137 | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 18.98 Gb/s | 19.05 Gb/s (992 words; commit waits 0, line-reset drops 1) | 19.05 Gb/s | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 with a sink that never fills; the stalling sink fills every line slot with the queue at 20 of 22 words (`make rate`) | same | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | 5 | met |
| Outline (die area) | at most 5,906,000 um2 | 5,688,941 um2 (2,385.12 x 2,385.18 um), release 1.3's outline, pins and macro places | same | met |
| Starting utilization over the L, with scan flops | 52% (floorplan check's band 51 to 53%) | 51.02% | 51.02% | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | 0.332% worst rail (3.98 mV) at 94.9 mW | 0.342% | met |
| DRC and LVS (kit decks, no waiver) | clean | LVS clean; DRC clean but for the density windows below | same | open |
| Density (kit deck, in the sign-off) | kit's ranges | 22 local markers on windows over the notch, at least 30.78% inside the L against 25% | 22 markers, 31.08% | open (`tool:` rows in `tb/pending`) |
| Clock skew, every register of a clock | within 0.300 ns of the mean (0.5 ns for a macro) | largest offset 0.136 ns for a flop, 0.391 ns for an SRAM (`make check-clocks`) | 0.195, 0.392 ns | met |
| Full scan, every clock gate testable | 8 chains | 8 chains, shift simulation clean (`make check-scan`, 5,056 cycles); 115 gates, each with its test enable on `scan_en` | 5,052 cycles | met |
| Every clock gate open in the virus | every gate | 115 of 115 (`make check-gate-open`) | 114 of 115 | met |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass | pass | met |
| Coverage, mutants | 90% of lines and branches | 99.70% lines, 99.35% branches, mutants 96.7% (control 90%) | same | met |
| Register access rules | proved | core and line register blocks proved by k-induction; the bad case fails on `a_status_set_wins` alone (`make formal-bad`) | same | met |
| Spare cells for the next ECO base | 0.3 to 0.6% of cell area, every logic cell within 300 um of a group | 91 groups, 825 cells, 0.540%; worst logic cell 285.2 um from a group (`make check-spare-reach`) | 79 groups, 469 cells, 0.335%, 290.5 um | met |
| Larger trial patch on the new base | setup and hold positive, gates within about 150 um | +0.203 ns setup, +0.134 ns hold; 11 of 12 gates within 158 um, the output gate 193.9 um | -0.348 ns setup; 7 gates 361 to 413 um away | setup and hold met, distance open for one gate |

The enqueue figure counts, over the first 1,000 core cycles of the virus, the
words of every frame that the buffer stores in a queue, whatever happens to it
later. The wire length is 0.773 m of clock and 6.783 m of signal wire, against
release 1.5's 0.801 and 6.903 m (`make wire-length`). Metal fill adds 6.5% to
the wire capacitance (1,250.7 to 1,331.5 pF, `make fill-capacitance`).

The maps show the static drop of VDD and VSS in the virus window at 94.9 mW
(release run, the views' `ir_after` maps), red at 6.5 mV.

<img src="runs/ir_release_1_5_1_vdd.png" width="240" alt="Static VDD drop, release 1.5.1 virus"> <img src="runs/ir_release_1_5_1_vss.png" width="240" alt="Static VSS drop, release 1.5.1 virus">

At the first synthesis the design held 63,993 cells (59,369 without buffers
and ties) at `LLID_COUNT` 16, 70,893 at 32 and 77,507 at 48, about 380 cells
and 112 registers per index (`runs/synthesis_llid.rst`). `LLID_COUNT` is set
to 16, the count nearest the planned 32,000 cells; no count in the range comes
near it, because the design holds about 17,000 flops against the plan's
10,700. Release 1.5.1 synthesizes to 51,292 cells with 17,001 registers.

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
early sign-off and our floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run, the way sign-off runs them |
| `make rate` | the dequeue-rate unit test, with a sink that never fills and one that stalls (`make rate-bad` sees raised hold levels fail) |
| `make model` | the Murphi models of the queue manager (outside CI) |
| `make gds` | the layout flow of this checkout from synthesis to GDS, with spare groups |
| `make signoff` | release 1.5.1 from a clean build: the layout flow to GDS, the sign-off with `signoff/dsf_150.toml`, our own checks, the dequeue rate, the hand-off views, each read back, and the layout's fingerprint as the next ECO base |
| `make base` | the base of a metal-only ECO rebuilt from its commit and compared with its fingerprint (`make base-fingerprint-bad` sees a changed setting fail) |
| `make eco ECO_PATCH=eco/NAME.patch` | the ECO stage on the base: frozen-path check, patch, mapping onto spares with its constants check, route, fill and GDS in `build/eco/flow`, judged by `signoff/dsf_eco.toml` (`make eco-frozen-bad`, `eco-patch-bad`, `eco-stop-bad` and `eco-constants-bad` see its checks fail) |
| `make eco-ci` | the patched copy's lint, register proofs and their bad case |
| `make checks` | our own checks on the final layout, the gate-open check and the power summary among them (`make checks-bad` on their bad inputs) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, virus stimulus, activity and IR maps, with a manifest |
| `make views-readback` | each view read back by the tool that takes it |
| `make formal` | the register proofs (`make formal-bad` sees them fail on reversed priority) |
| `make queue-proofs` | the queue manager proofs behind two mutant survivors and the branches that no bench run reaches |
| `make bench-faults` | faults planted in RTL copies, which the bound checkers must catch (`make bench-latency-bad` for the commit-to-read latency alone) |
| `make virus-probe` | the virus run with a probe: where its line reset falls and when each index first counts a frame |
| `make ir-maps IR_RUN=build/signoff/dsf_150` | maps of the static drop of a sign-off run |
| `make layout-image` | the layout pictures (cells by unit, and routed) |
| `make llid-sweep` | synthesis at 16, 32 and 48 indices |
| `make endpoints-STAGE` | a stage's core-clock endpoints under a slack limit, by unit and path class |
| `make register-places` | where the registers of each timing class stand in the final layout |

The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.
