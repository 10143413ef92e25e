# Sign-off settings that release 1.0 and its ECO releases share: macros,
# modes, scan, crossings, port budgets of the shift mode and allowed
# netlist features

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_smp_sync.meta_q_reg", "u_rst_smp_sync.sync_q_reg"]
modes = ["func", "mbist"]
reason = "outside reset pin, asserted asynchronously and released through the clk_smp reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg_sync.meta_q_reg", "u_rst_reg_sync.sync_q_reg"]
modes = ["func", "mbist"]
reason = "outside reset pin, asserted asynchronously and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

# Shift mode keeps the functional port budgets, which its 40 ns clock meets with room
[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "trig"
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports. Chain 7 runs on reg_clk, the others on clk_smp.
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.req_q", "u_csr_sync.ack_q"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["acc_write", "acc_addr", "acc_wdata", "u_csr.start_bit_reg", "u_csr.stop_bit_reg", "u_csr.bist_bit_reg",
        "u_csr.clear_bit_reg", "u_csr_sync.rdata_smp_q"]
reason = "held access fields and read data, stable while the synchronized request or acknowledge that qualifies them is high"

# Register fields that no register has
[[allow]]
what = "constant_output"
names = ["csr_rdata[27]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "no register has a bit at 27, 29 or 31 that reads as one: the widest fields end at bit 25 and the ID code 0x5752 has zeros there"

[[allow]]
what = "unread_input"
names = ["csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable field reaches above bit 25, and the interface ignores bits outside the listed fields"
