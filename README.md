# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.4, not signed off.** Release 1.4 is commit `3b4ea26`:
release 1.3 with `STATUS` bit 7 `FREE_LIST_EMPTY`, its interrupt enable and
`ID` 0x4453_4602, made as a metal-only ECO on release 1.3's layout with 61
spare cells. `make signoff` from a clean checkout of that commit, with an
empty build folder, rebuilt release 1.3's layout from its own commit
(`478ce59`) and held it to its fingerprint, ran the ECO stage with
`eco/free_list_empty.patch`, the patched copy's lint and register proofs,
and the sign-off of the ECO layout (`signoff/dsf_eco.toml`, with `[frozen]`
on the base and equivalence with the patched RTL's synthesis). It ended in
SIGNOFF OPEN with only `drc` open, on the same density windows over the
notch as release 1.3, which `signoff/pending` lists (`runs/release_1_4.rst`).
Our own checks, the dequeue rate and the read-back of every hand-off view
passed on the same layout, and the abstract and pins equal release 1.3's.
Because items stand open, the block is not signed off, and `signoff run
--release` fails on the same markers alone. Each marker is an 800 um window
that reaches over the notch, which the kit's deck judges by its coverage of
the whole window. Our own check gives every such window's coverage inside
the L at 30.6% or more against 25%. DRC and LVS take the SRAMs as black
boxes. `signoff run --release` on the same layout passed 30 checks, the
lock and the record of every figure (37 of 37) among them.

Also open or unchecked in release 1.4:

- The ECO stage's repair of antennas by spare diode has never acted, because
  no ECO or trial edit has broken the antenna ratio after detailed routing
  (`runs/eco_1_4.rst`).
- `free_cells[0]` and `[1]` run 537 um unbuffered to the new zero detect,
  since no spare group lies within 200 um of the free list's north end.
  Timing holds (setup +0.338 ns), and the record counts these wires.
- The bench cannot place a clearing write on the cycle of bit 7's set, so
  that rule rests on the register proof, and no bench case shows that the
  bit ignores a `tm_ready` that falls with cells free
  (`doc/verification.rst`).
- The planted faults of `make bench-faults` and the kit's whole deck were not
  run again on the ECO.

Release 1.3 is commit `478ce59` (`runs/release_1_3.rst`), the base of
release 1.4, which `make base` rebuilds from that commit. Release 1.2 is
commit `28c60e9` (`runs/release_1_2.rst`), release 1.1 is commit `1413ebe`
(`runs/release_1_1.rst`), the GATE run limit made as a metal-only ECO on a
base built from `bba868d`, and release 1.0 is commit `ff5191f`
(`runs/release_1_0.rst`). Each rebuilds from a checkout of its own commit
with its own `make signoff`. At `1413ebe` the sign-off's lock check fails by
design, because that commit keeps release 1.0's bench in `tb/` and applies
the change to a copy.

## Targets and results

Figures from the release run (`make signoff` at `3b4ea26`,
`runs/release_1_4.rst`) on the ECO layout at `LLID_COUNT` 16, unless a row
names another run. Release 1.3's figure stands beside each.

| Target | Limit | Measured | Release 1.3 | Status |
|---|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 7.2727, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.338 ns worst (func, slow) | +0.338 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.103 ns worst (fast) | +0.103 ns | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.233 ns, hold +0.103 ns (`make check-fill-timing`) | +0.233, +0.103 ns | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +1.143 ns, hold +0.103 ns | +1.147, +0.103 ns | met |
| Power in the virus window, typical corner | at most 100 mW | 91.7 mW over 1,145 core cycles with every gate open | 91.7 mW, 1,145 cycles | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 17.4 Gb/s | 17.46 Gb/s, words of frames stored in a queue; frames dropped at the port left out (bench `+test=virus`) | 17.46 | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 (`make rate`, in `make signoff`) | 1.000 | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | 5 | met |
| Outline (die area) | at most 5,906,000 um2 | 5,688,941 um2 (2,385.12 x 2,385.18 um), release 1.3's outline, pins and macro places | same | met |
| Starting utilization over the L, with scan flops | 52% (floorplan check's band 51 to 53%) | 51.02% (release 1.3's floorplan, which the ECO keeps) | 51.02% | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | 0.310% worst rail (3.73 mV) at 91.7 mW | 0.311% | met |
| DRC and LVS (kit decks, no waiver) | clean | LVS clean; DRC clean but for the density windows below | same | open |
| Density (kit deck, in the sign-off) | kit's ranges | 22 local markers on windows over the notch, at least 30.6% inside the L against 25% | 22 markers | open (`tool:` rows in `signoff/pending`) |
| Clock skew, every register of a clock | within 0.300 ns of the mean | largest offset 0.225 ns (`make check-clocks`) | 0.225 ns | met |
| Full scan, every clock gate testable | 8 chains | 8 chains, shift simulation clean with the three new flops in them (`make check-scan`); 115 gates, each with its test enable on `scan_en` | same | met |
| Every clock gate open in the virus | every gate | 115 of 115 (`make check-gate-open`) | 115 of 115 | met |
| Metal-only ECO | placement, clock tree and every layer below Metal1 kept | `frozen` passes on the base (0 cells added, moved, removed or resized, 138 nets rerouted); `eco-check` FINGERPRINT EQUAL | (base) | met |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass on the patched RTL and its synthesis | pass | met |
| Coverage, mutants (patched bench on the patched RTL) | 90% of lines and branches | 99.70% lines, 99.35% branches, mutants 96.7% (control 90%) | 99.70%, 99.35%, 96.7% | met |
| Register access rules | proved | core and line register blocks proved by k-induction on the patched copy, bit 7 included; the copy's bad case fails on `a_status_set_wins` alone (`make eco-ci`) | proved, 7 bits | met |
| Spare cells | about 0.3 to 0.4% of cell area | 446 cells at the base, 61 taken by this ECO, 385 left | 446 cells | met |

The enqueue figure counts, over the first 1,000 core cycles of the virus, the
words of every frame that the buffer stores in a queue, whatever happens to it
later. The words of frames that the port drops (7 in this window) are left
out. The wire length is 0.840 m of clock and 7.071 m of signal wire, against
release 1.3's 0.840 and 7.063 m (`make wire-length`).

The maps show the static drop of VDD and VSS in the virus window at 91.7 mW
on the ECO layout (release run, the views' `ir_after` maps), red at 6.5 mV.
The worst drops are 3.73 and 3.61 mV, as in release 1.3, and VDD's lies at
the top of the north arm. The first grid's maps are in `runs/ir_fixes.rst`.

<img src="runs/ir_release_1_4_vdd.png" width="240" alt="Static VDD drop, release 1.4 virus"> <img src="runs/ir_release_1_4_vss.png" width="240" alt="Static VSS drop, release 1.4 virus">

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

It lints the RTL, runs the register and queue manager proofs of the frozen
sources (and sees the register proof fail on a copy with reversed priority),
sees the ECO's frozen-path comparison stop on an edited RTL file, runs the
patched copy's lint, register proofs and their bad case, runs sign-off's lock,
design, bench, coverage and mutant checks on the patched copy, and runs the
layout flow through global placement with its equivalence check, the early
sign-off and our floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run, the way sign-off runs them |
| `make rate` | the dequeue-rate unit test |
| `make model` | the Murphi models of the queue manager (outside CI) |
| `make gds` | the layout flow of this checkout from synthesis to GDS, with spare groups |
| `make signoff` | release 1.4 from a clean build: the base rebuilt from its commit, the ECO stage, the copy's proofs, the sign-off of the ECO layout, our own checks and the dequeue rate on the copy, and the hand-off views, each read back and compared with the base's |
| `make base` | the base of a metal-only ECO rebuilt from its commit and compared with its fingerprint (`make base-fingerprint-bad` sees a changed setting fail) |
| `make eco` | the ECO stage on the base with `eco/free_list_empty.patch` (`ECO_PATCH` names another): frozen-path check, patch, mapping onto spares with its constants check, route, fill and GDS in `build/eco/flow` (`make eco-frozen-bad`, `eco-patch-bad`, `eco-stop-bad` and `eco-constants-bad` see its checks fail) |
| `make eco-ci` | the patched copy's lint, register proofs and their bad case |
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
