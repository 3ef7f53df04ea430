include = ["signoff/dsf_150.limits.toml", "signoff/dsf_decks_$decks.toml"]
# A metal-only ECO on the L's base layout: the patched copy of its sources, judged at 150 MHz
name = "dsf-eco"
design = "build/eco/design.json"

[vars]
# The deck settings: "routine" for every run, "full" for the run of the kit's whole deck (-D decks=full).
decks = "routine"

[[mode]]
name = "func"
sdc = ["constraints/dsf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The ECO layout, and the synthesis of the patched RTL that its equivalence is proved against
[files]
synth = "build/eco/flow/synth/dsf_synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/base/source/build/flow/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only ECO on the L's base layout, rebuilt from its own commit: cells, places, clock tree, pins and outline are kept, and of the metals only Metal1 to Metal5, their vias and their fill may change, so the grid's top metals are held too"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ or SEQ and never on IDLE or BUSY, so only HTRANS[1] is decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so the reset ports drive the flops directly"

[[goal]]
figure = "power_mw"   # virus window at the typical corner, the 150 MHz grade's budget
max = 108

[power]
# The virus run with its line reset retuned for 150 MHz: 985 core cycles of traffic put the reset after index
# 15's first frame is counted, so every statistics gate opens in the window.
workload = "test=virus,virus_reset_after=985"
# The window runs from the first traffic until the buffer first fills, while the enqueue still takes one word
# per cycle; after that the line sets the pace and the banks idle most of the time.
from_ns = "virus_start_ns"
to_ns = "virus_full_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_bridge.request", "u_core_bridge.acknowledge", "u_line_bridge.request", "u_line_bridge.acknowledge",
        "u_local_time.handshake_request", "u_local_time.acknowledge_core", "u_core_regs.core_irq", "u_line_regs.line_irq",
        "u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_local_time.time_gray", "u_local_time.u_core_down_sync.q"]
reason = "bridge and local-time handshakes, interrupt levels, the FIFO's Gray pointers, the Gray copy of local time and the line's synchronised view of a core reset echoed back to the core, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_line_reset.stage2"]
reason = "a domain's own released reset reaches its peers only through their synchronisers, for the peer status, the FIFO flush and the local-time load"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry*.storage_words", "u_tx_fifo.g_entry*.storage_start"]
to = ["u_tx_fifo.read_words", "u_tx_fifo.head_start", "u_tx_fifo.read_valid"]
reason = "a FIFO entry is read only once the Gray write pointer, synchronised into the line domain, shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.held_addr", "u_core_bridge.held_wdata", "u_core_bridge.held_write", "u_core_bridge.held_rdata",
        "u_line_bridge.held_addr", "u_line_bridge.held_wdata", "u_line_bridge.held_write", "u_line_bridge.held_rdata"]
reason = "held in flops from before the request rises until the acknowledge falls, and taken only after the synchronised request or acknowledge"
