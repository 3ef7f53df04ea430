# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.3, not signed off.** Release 1.3 is commit `478ce59`:
release 1.2's function without the write-queue entries that no traffic can
load, with a power virus in which every clock gate opens, laid out again on
all layers within release 1.2's outline, pins and macro places, and the base
for later metal-only ECOs (14 spare groups). `make signoff` from a clean
checkout of that commit, with an empty build folder, ended in SIGNOFF OPEN:
28 checks passed, the power goal of 100 mW among them (91.7 mW in the new
virus window), and only `drc` is open, on the density windows over the notch
that `signoff/pending` lists (`runs/release_1_3.rst`). Our own checks, the
dequeue rate and the read-back of every hand-off view passed on the same
layout, and all 115 clock gates open in the virus window. Because items stand
open, the block is not signed off, and `signoff run --release` fails on the
same markers alone. Each marker is an 800 um window that reaches over the
notch, which the kit's deck judges by its coverage of the whole window. Our
own check gives every such window's coverage inside the L at 30.6% or more
against 25% (`runs/release_1_3.rst`). DRC and LVS take the SRAMs as black
boxes. The kit's whole deck with its extra rules ran on release 1.3's layout
(`runs/drc_full_deck.rst`). The ECO stage cannot yet map a patch cone that
holds a constant, which both trial patches on the new base showed
(`doc/checks.rst`).

Release 1.2 is commit `28c60e9` (`runs/release_1_2.rst`), release 1.1 is
commit `1413ebe` (`runs/release_1_1.rst`), the GATE run limit made as a
metal-only ECO on a base built from `bba868d`, and release 1.0 is commit
`ff5191f` (`runs/release_1_0.rst`). Each rebuilds from a checkout of its own
commit with its own `make signoff`. At `1413ebe` the sign-off's lock check
fails by design, because that commit keeps release 1.0's bench in `tb/` and
applies the change to a copy.

## Targets and results

Figures from the release run (`make signoff` at `478ce59`,
`runs/release_1_3.rst`) at `LLID_COUNT` 16, unless a row names another run.
Release 1.2's figure stands beside each.

| Target | Limit | Measured | Release 1.2 | Status |
|---|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 7.2727, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.338 ns worst (func, slow) | +0.227 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.103 ns worst (fast) | +0.079 ns | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.233 ns, hold +0.103 ns (`make check-fill-timing`) | +0.171, +0.078 ns | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +1.147 ns, hold +0.103 ns | +0.865, +0.079 ns | met |
| Power in the virus window, typical corner | at most 100 mW | 91.7 mW over 1,145 core cycles with every gate open (`runs/power_1_3.rst`) | 94.3 mW over 1,123 cycles, 105 of 118 gates open | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 17.4 Gb/s | 17.46 Gb/s, words of frames stored in a queue; frames dropped at the port left out (bench `+test=virus`) | 17.6 (every word) | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 (`make rate`, in `make signoff`) | 1.000 | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | 5 | met |
| Outline (die area) | at most 5,906,000 um2 | 5,688,941 um2 (2,385.12 x 2,385.18 um), release 1.2's outline, pins and macro places | same | met |
| Starting utilization over the L, with scan flops | 52% (floorplan check's band 51 to 53%) | 51.02% (`build/flow/reports/floorplan.txt`) | 51.97% | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | 0.311% worst rail at 91.7 mW | 0.317% | met |
| DRC and LVS (kit decks, no waiver) | clean | LVS clean; DRC clean but for the density windows below | same | open |
| Density (kit deck, in the sign-off) | kit's ranges | 22 local markers on windows over the notch, at least 30.6% inside the L against 25% | 21 markers | open (`tool:` rows in `signoff/pending`) |
| Clock skew, every register of a clock | within 0.300 ns of the mean | largest offset 0.225 ns (`make check-clocks`) | 0.207 ns | met |
| Full scan, every clock gate testable | 8 chains | 8 chains, shift simulation clean (`make check-scan`); 115 gates, each with its test enable on `scan_en` | 118 gates | met |
| Every clock gate open in the virus | every gate | 115 of 115 (`make check-gate-open`) | 105 of 118 | met |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass | pass | met |
| Coverage, mutants | 90% of lines and branches | 99.70% lines, 99.35% branches, mutants 96.7% (control 90%) | 98.51%, 97.93%, 96.7% (85%) | met |
| Register access rules | proved | core and line register blocks proved by k-induction, `MPCP_CTRL` included (`make formal`) | same | met |
| Spare cells | about 0.3 to 0.4% of cell area | 446 cells, 0.37% of the cell area, a two-field group at each register block | 446 cells, 0.39% | met |

The enqueue figure counts, over the first 1,000 core cycles of the virus, the
words of every frame that the buffer stores in a queue, whatever happens to it
later. The words of frames that the port drops (7 in this window) are left
out. The wire length is 0.840 m of clock and 7.063 m of signal wire, against
release 1.2's 0.828 and 7.290 m (`make wire-length`).

The maps show the static drop of VDD and VSS in the virus window at 91.7 mW
(release run, `make ir-maps`), red at 6.5 mV. The worst drops are 3.73 and
3.61 mV, and VDD's lies at the top of the north arm. The first grid's maps
are in `runs/ir_fixes.rst`.

<img src="runs/ir_release_1_3_vdd.png" width="240" alt="Static VDD drop, release 1.3 virus"> <img src="runs/ir_release_1_3_vss.png" width="240" alt="Static VSS drop, release 1.3 virus">

At the first synthesis the design holds 63,993 cells (59,369 without buffers
and ties) at `LLID_COUNT` 16, 70,893 at 32 and 77,507 at 48, about 380 cells
and 112 registers per index (`runs/synthesis_llid.rst`). `LLID_COUNT` is set
to 16, the count nearest the planned 32,000 cells; no count in the range comes
near it, because the design holds about 17,500 flops against the plan's
10,700.

## Using it

The project needs the sign-off command `signoff` and the tools described in
[tools/README.rst](tools/README.rst). The test command, which CI runs, is:

    make ci

It lints the RTL, runs the register and queue manager proofs (and sees the
register proof fail on a copy with reversed priority), runs sign-off's lock,
design, bench, coverage and mutant checks, and runs the layout flow through global
placement with its equivalence check, the early sign-off and our floorplan
check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run, the way sign-off runs them |
| `make rate` | the dequeue-rate unit test |
| `make model` | the Murphi models of the queue manager (outside CI) |
| `make gds` | the layout flow of this checkout from synthesis to GDS, with spare groups |
| `make signoff` | this checkout from a clean build: layout, sign-off, our own checks, the dequeue rate, and the hand-off views, each read back |
| `make base` | the base of a metal-only ECO rebuilt from its commit and compared with its fingerprint (`make base-fingerprint-bad` sees a changed setting fail) |
| `make eco ECO_PATCH=eco/NAME.patch` | the ECO stage on the base: patch, mapping onto spares, route, fill and GDS in `build/eco/flow` (`make eco-patch-bad` and `make eco-stop-bad` see its checks fail) |
| `make checks` | our own checks on the final layout, the gate-open check and the power summary among them (`make checks-bad` on their bad inputs) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, virus stimulus, activity and IR maps, with a manifest |
| `make views-readback` | each view read back by the tool that takes it |
| `make formal` | the register proofs (`make formal-bad` sees them fail on reversed priority) |
| `make queue-proofs` | the queue manager proofs behind two mutant survivors and the branches that no bench run reaches |
| `make bench-faults` | faults planted in RTL copies, which the bound checkers must catch |
| `make ir-maps IR_RUN=build/signoff/dsf` | maps of the static drop of a sign-off run |
| `make layout-image` | the layout pictures (cells by unit, and routed) |
| `make llid-sweep` | synthesis at 16, 32 and 48 indices |

The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.
