# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.5, not signed off.** Release 1.5 is commit `026e9e2`,
the 150 MHz speed grade of release 1.4: `clk_core` moves from 137.5 MHz to
150 MHz (6.6667 ns), release 1.4's registers (`STATUS` bit 7
`FREE_LIST_EMPTY`, its interrupt enable and `ID` 0x4453_4602) are the RTL of
record, and the block is laid out again on all layers with release 1.3's
outline, pins and macro places. No path class was more than 5% of the period
short at placement, so the RTL is release 1.4's, and the SRAM read paths and
the row select into the realignment were closed in the layout
(`runs/layout_1_5.rst`). `make signoff` from a clean checkout of that
commit, with an empty build folder, ended in SIGNOFF OPEN with only `drc`
open on the density windows over the notch, which `tb/pending` lists
(`runs/release_1_5.rst`). Each marker is an 800 um window that reaches over
the notch, which the kit's deck judges by its coverage of the whole window.
Our own check gives every such window's coverage inside the L at 31.08% or
more against 25%. The kit's whole deck with its extra rules found nothing else
on the release layout. DRC and LVS take the SRAMs as black boxes. `signoff
run --release` on the same layout passed 29 checks, the lock and the record of
every figure (37 of 37) among them, and failed on the same markers alone.

Also open or unchecked in release 1.5:

- Every clock gate but one opens in the virus window (114 of 115). The
  statistics gate of index 15 stays closed at 150 MHz, because the virus's
  line reset, 900 core cycles after the first traffic, now cuts index 15's
  only frame of the window. A later reset (`+virus_reset_after=940`) opens
  it, but `design.json` cannot give the virus run a plusarg, because the
  locked power workload `test=virus` names that run exactly. The gate-open
  check fails on it, so `make signoff` ends with `make signoff: failed:
  checks`, and `tb/pending` lists it.
- The registers of the row select and the realignment, and those of the
  queue table and the free list, are not kept together by the placement
  (`make register-places`: the row-select pointers lie 762 um from the mean
  of the realignment's input registers, and the queue table 784 um from the
  free list). Both classes close with the clock tree and the route repair's
  margin instead (setup +0.288 ns at sign-off, +0.183 ns with fill).
- The ECO stage's repair of antennas by spare diode has never acted, because
  no ECO or trial edit has broken the antenna ratio after detailed routing.
- Spare groups are thinner than release 1.3's so that 79 of them reach every
  logic cell within 300 um at 0.34% of the cell area: 22 spare flops in place
  of 36, and 67 groups hold only a buffer, a diode and a tie. Both trial
  patches map, route and pass their checks on the new base, but the larger
  one (12 gates at the enqueue) has to take 7 gates from a group 361 to 413 um
  away and misses timing by 0.348 ns, where release 1.3's base kept +0.113 ns
  (`runs/release_1_5.rst`).
- Of the planted faults of `make bench-faults`, `desc_depth` is missed by its
  `mixed` run at 150 MHz, which no longer fills the descriptor write queue
  while its entry is held; eight other runs catch it, and a second entry
  plants it for the `virus` run.

Releases 1.0 to 1.4 rebuild from their own commits with their own `make
signoff`: release 1.4 is commit `3b4ea26` (`runs/release_1_4.rst`), a
metal-only ECO on release 1.3, commit `478ce59` (`runs/release_1_3.rst`);
release 1.2 is `28c60e9`, release 1.1 `1413ebe` and release 1.0 `ff5191f`.
Their sign-off's `lock` check now fails by design, because they hold neither
the 150 MHz limits (`signoff/dsf_150.limits.toml`) nor release 1.4's bench in
`tb/`.

## Targets and results

Figures from the release run (`make signoff` at `026e9e2`,
`runs/release_1_5.rst`) at `LLID_COUNT` 16, unless a row names another run.
Release 1.4's figure (137.5 MHz, `runs/release_1_4.rst`) stands beside each.

| Target | Limit | Measured | Release 1.4 | Status |
|---|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 6.6667, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.288 ns worst (func, slow, row select into the realignment) | +0.338 ns at 7.2727 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.118 ns worst (fast) | +0.103 ns | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.183 ns, hold +0.118 ns (`make check-fill-timing`) | +0.233, +0.103 ns | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +0.773 ns, hold +0.118 ns | +1.143, +0.103 ns | met |
| Power in the virus window, typical corner | at most 108 mW | 95.8 mW over 1,137 core cycles | 91.7 mW (goal 100) | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 18.98 Gb/s | 19.05 Gb/s (992 words), words of frames stored in a queue (bench `+test=virus`) | 17.46 Gb/s | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 with a sink that never fills; the stalling sink fills every line slot with the queue at 20 of 22 words (`make rate`) | 1.000 | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | 5 | met |
| Outline (die area) | at most 5,906,000 um2 | 5,688,941 um2 (2,385.12 x 2,385.18 um), release 1.3's outline, pins and macro places | same | met |
| Starting utilization over the L, with scan flops | 52% (floorplan check's band 51 to 53%) | 51.02% | 51.02% | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | 0.342% worst rail (4.11 mV, VDD) at 95.8 mW | 0.310% | met |
| DRC and LVS (kit decks, no waiver) | clean | LVS clean; DRC clean but for the density windows below | same | open |
| Density (kit deck, in the sign-off) | kit's ranges | 22 local markers on windows over the notch, at least 31.08% inside the L against 25% | 22 markers | open (`tool:` rows in `tb/pending`) |
| Clock skew, every register of a clock | within 0.300 ns of the mean (0.5 ns for a macro) | largest offset 0.195 ns for a flop, 0.392 ns for an SRAM, which the tree moves earlier (`make check-clocks`) | 0.225 ns | met |
| Full scan, every clock gate testable | 8 chains | 8 chains, shift simulation clean (`make check-scan`, 5,052 cycles); 115 gates, each with its test enable on `scan_en` | same | met |
| Every clock gate open in the virus | every gate | 114 of 115: index 15's statistics gate stays closed (see above) | 115 of 115 | open (`gate-open` in `tb/pending`) |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass | pass | met |
| Coverage, mutants | 90% of lines and branches | 99.70% lines, 99.35% branches, mutants 96.7% (control 90%) | same | met |
| Register access rules | proved | core and line register blocks proved by k-induction, bit 7 included; the bad case fails on `a_status_set_wins` alone (`make formal-bad`) | proved on the ECO's copy | met |
| Spare cells for the next ECO base | 0.3 to 0.4% of cell area, every logic cell within 300 um of a group | 79 groups, 469 cells, 0.335%; worst logic cell 290.5 um from a group (`make check-spare-reach`) | 14 groups, 446 cells (release 1.3's stage on this placement: 0.401%, 1,831.6 um) | met |

The enqueue figure counts, over the first 1,000 core cycles of the virus, the
words of every frame that the buffer stores in a queue, whatever happens to it
later. The wire length is 0.801 m of clock and 6.903 m of signal wire, against
release 1.4's 0.840 and 7.071 m (`make wire-length`). Metal fill adds 6.2% to
the wire capacitance (1,267.5 to 1,346.2 pF, `make fill-capacitance`).

The maps show the static drop of VDD and VSS in the virus window at 95.8 mW
(release run, the views' `ir_after` maps), red at 6.5 mV. The worst drops are
4.11 and 3.71 mV, at the top of the north arm.

<img src="runs/ir_release_1_5_vdd.png" width="240" alt="Static VDD drop, release 1.5 virus"> <img src="runs/ir_release_1_5_vss.png" width="240" alt="Static VSS drop, release 1.5 virus">

At the first synthesis the design held 63,993 cells (59,369 without buffers
and ties) at `LLID_COUNT` 16, 70,893 at 32 and 77,507 at 48, about 380 cells
and 112 registers per index (`runs/synthesis_llid.rst`). `LLID_COUNT` is set
to 16, the count nearest the planned 32,000 cells; no count in the range comes
near it, because the design holds about 17,000 flops against the plan's
10,700. Release 1.5 synthesizes to 51,292 cells with 17,001 registers.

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
| `make signoff` | release 1.5 from a clean build: the layout flow to GDS, the sign-off with `signoff/dsf_150.toml`, our own checks, the dequeue rate, the hand-off views, each read back, and the layout's fingerprint as the next ECO base |
| `make base` | the base of a metal-only ECO rebuilt from its commit and compared with its fingerprint (`make base-fingerprint-bad` sees a changed setting fail) |
| `make eco ECO_PATCH=eco/NAME.patch` | the ECO stage on the base: frozen-path check, patch, mapping onto spares with its constants check, route, fill and GDS in `build/eco/flow`, judged by `signoff/dsf_eco.toml` (`make eco-frozen-bad`, `eco-patch-bad`, `eco-stop-bad` and `eco-constants-bad` see its checks fail) |
| `make eco-ci` | the patched copy's lint, register proofs and their bad case |
| `make checks` | our own checks on the final layout, the gate-open check and the power summary among them (`make checks-bad` on their bad inputs) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, virus stimulus, activity and IR maps, with a manifest |
| `make views-readback` | each view read back by the tool that takes it |
| `make formal` | the register proofs (`make formal-bad` sees them fail on reversed priority) |
| `make queue-proofs` | the queue manager proofs behind two mutant survivors and the branches that no bench run reaches |
| `make bench-faults` | faults planted in RTL copies, which the bound checkers must catch (`make bench-latency-bad` for the commit-to-read latency alone) |
| `make ir-maps IR_RUN=build/signoff/dsf_150` | maps of the static drop of a sign-off run |
| `make layout-image` | the layout pictures (cells by unit, and routed) |
| `make llid-sweep` | synthesis at 16, 32 and 48 indices |
| `make endpoints-STAGE` | a stage's core-clock endpoints under a slack limit, by unit and path class |
| `make register-places` | where the registers of each timing class stand in the final layout |

The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.
