# Tikopia-DSF

Tikopia-DSF is the downstream MAC framer of a one-port 10G-EPON OLT, in IHP
SG13G2, flat, with 12 SRAM macros. It takes scheduled frames from the traffic
manager on a 128-bit stream, buffers them per LLID index in a 16 KiB cell
buffer, sends them round-robin with the 10G-EPON preamble, splices in MPCP
messages from the DBA engine, writes their timestamps, appends the FCS and
drives XGMII at 156.25 MHz. Software reaches its registers over AHB-Lite.

<img src="runs/layout.png" width="320" alt="Placed cells by unit, SRAMs, spare groups and pin edges">

**Status: release 1.1, not signed off.** Release 1.1 is commit `1413ebe`: the
GATE run limit (`MPCP_CTRL` at 0x118) made as a metal-only ECO on a base
layout, the RTL of release 1.0 with 15 spare groups, which is commit
`bba868d` and is rebuilt from this repository's history and held to its
fingerprint (`eco/base_fingerprint.txt`). `make signoff` from a clean checkout of
`1413ebe`, with an empty build folder, rebuilt the base from `bba868d` (equal
to its fingerprint), ran the ECO stage on it and ended in SIGNOFF OPEN: 29
checks passed, among them `frozen` (no cell added, removed, moved or
resized; 97 nets rerouted), `equiv` and `rtl` against the new RTL, and only
`drc` is open, on the density windows over the notch that `signoff/pending`
lists (`runs/release_1_1.rst`). Our own checks, the dequeue rate and the
read-back of every hand-off view passed on the same layout. Because items
stand open, the block is not signed off, and `signoff run --release` fails
on the same markers alone (30 passed, `drc` failed). Each marker is an 800 um window that reaches over
the notch, which the kit's deck judges by its coverage of the whole window;
its own figures give every such window's coverage inside the L at 33.2% or
more against 25% (`runs/fill.rst`). DRC and LVS take the SRAMs as black
boxes. The kit's whole deck with its extra rules was run on release 1.0's
layout (`runs/drc_full_deck.rst`), not on release 1.1's.

Release 1.0 is commit `ff5191f` (`runs/release_1_0.rst`), and builds from its
own checkout with its own `make signoff`. Release 1.1 rebuilds the same way
from a checkout of `1413ebe`, with its own `make signoff`. The sign-off's lock
check now fails there by design, because the bench of release 1.1 that the
lock holds is the one in this tree, while `1413ebe` keeps release 1.0's bench
in `tb/` and applies the change to a copy.

**Release 1.2 (in progress):** the GATE run limit, which release 1.1 made as a
metal-only ECO, is now part of the RTL, the bench, the register proof and
`design.json` of this tree, and `make signoff` lays out and judges the RTL of
its own checkout on all layers. The figures below are still those of release
1.1 until release 1.2's run replaces them.

## Targets and results

Figures from the release run (`make signoff` at `1413ebe`,
`runs/release_1_1.rst`) at `LLID_COUNT` 16, unless a row names another run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, all three clocks, slow and fast, 5% OCV | 7.2727, 6.4 and 10 ns with 220, 190 and 300 ps uncertainty | +0.186 ns worst (func, slow); through the ECO's logic +0.842 ns | met |
| Hold, every clock, slow and fast | uncertainty 50 ps | +0.034 ns worst (fast) | met |
| Timing with metal fill (the sign-off extracts without it) | slack above 0 | setup +0.085 ns, hold +0.034 ns (`make check-fill-timing`) | met, bounded by our own check |
| Scan shift mode | 25 MHz | setup +1.273 ns, hold +0.034 ns | met |
| Enqueue rate (virus, first 1,000 core cycles) | at least 17.4 Gb/s | 17.6 Gb/s (bench `+test=virus`) | met |
| Dequeue rate, 60 to 1514 bytes | one word per core cycle | 1.000 (`make rate`, in `make signoff`) | met |
| Timestamp write to XGMII output register | at most 6 line cycles | 5 (`make check-timestamp`) | met |
| Outline (die area) | at most 5,906,000 um2 | 5,905,629 um2 | met |
| Starting utilization over the L, with scan flops | 52% | 51.97%, 52.08% with the spare groups (`runs/base_1_1.rst`) | met |
| Static IR drop per rail at 1.25 times the virus power | 2% (1.6% at the virus power) | VDD 0.378%, VSS 0.409% at 119.4 mW | met |
| DRC and LVS (kit decks, no waiver) | clean | LVS clean; DRC clean but for the density windows below | open |
| Density (kit deck, in the sign-off) | kit's ranges | global: Activ 41.9%, Metal1 to Metal5 40.8% to 49.8% over the L; 34 local markers on windows over the notch, at least 33.2% inside the L against 25% | open (`tool:` rows in `signoff/pending`) |
| Metal-only ECO (`[frozen]` on the base) | no cell added, removed, moved or resized; base layers, clock tree, pins and outline kept | 0 added, 0 removed, 0 moved, 0 resized, 97 nets rerouted; the GDS equals the base's fingerprint below Metal1, Activ fill included | met |
| Full scan, every clock gate testable | 8 chains | 8 chains with the spare flops, shift simulation clean (`make check-scan`) | met |
| Netlist against the RTL and the synthesized netlist | every register | `rtl` and `equiv` pass against release 1.1's RTL | met |
| Coverage, mutants | 90% of lines and branches | 98.51% lines, 97.96% branches, mutants 96.7% (control 85%) | met |
| Register access rules | proved | core and line register blocks proved by k-induction, `MPCP_CTRL` included (`make eco-ci`) | met |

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
| `make checks` | our own checks on the final layout (`make checks-bad` on their bad inputs) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, virus stimulus, activity and IR maps, with a manifest |
| `make views-readback` | each view read back by the tool that takes it |
| `make formal` | the register proofs (`make formal-bad` sees them fail on reversed priority) |
| `make queue-proofs` | the queue manager proofs behind two mutant survivors |
| `make bench-faults` | faults planted in RTL copies, which the bound checkers must catch |
| `make ir-maps IR_RUN=build/signoff/dsf` | maps of the static drop of a sign-off run |
| `make layout-image` | the layout pictures (cells by unit, and routed) |
| `make llid-sweep` | synthesis at 16, 32 and 48 indices |

The specification is in `doc/` (start at `doc/index.rst`), the run records
in `runs/`.
