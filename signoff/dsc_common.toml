# Settings that the base and the ECO configurations share

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by placement"


# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["rdpath.beats.rd_bin[3]", "rdpath.beats.rd_gray", "rdpath.beats.wr_bin[3]", "rdpath.beats.wr_gray", "rdpath.master.idle", "rdpath.requests.rd_bin[2]", "rdpath.requests.rd_gray", "rdpath.requests.wr_bin[2]", "rdpath.requests.wr_gray", "rdpath.xing_core.state[1]", "rdpath.xing_fabric.ack", "rdpath.xing_fabric.want"]
reason = "Gray pointers of both crossing FIFOs (synthesis merges each pointer's top Gray bit with its binary twin), the read master's idle level and the three levels of the crossing reset handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset.held", "core_reset.meta"]
reason = "core reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["axi_reset.held", "axi_reset.meta"]
reason = "fabric reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_reset.held", "core_reset.held"]
reason = "each domain's synchronized reset reaches the other domain only through the crossing reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["rdpath.beats.memory"]
to = ["rdpath.rd_data", "rdpath.rd_error"]
reason = "read-data FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["rdpath.requests.memory"]
to = ["rdpath.master.ar_len", "rdpath.master.ar_word", "rdpath.master.tail_len", "rdpath.master.tail_valid"]
reason = "request FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "beats are 8 bytes, so every address is 8-byte aligned, and a burst has at most 17 beats, so ARLEN stays below 32"

# DRC: the kit's main, back-end and well decks. The extra rule groups are left
# out, as at a release of a block of over 10,000 cells; the run prints this.
[decks]
extra_rules = false
