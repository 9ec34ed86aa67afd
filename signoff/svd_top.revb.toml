# Bharani-SVD top level, revision B: sign-off configuration
include = "signoff/svd_top.limits.toml"
design  = "designs/svd_top.revb.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name   = "gather_bank"
lef    = "build/flow/gather_bank/revb/views/gather_bank.lef"
gds    = "build/flow/gather_bank/revb/6_final.gds"
lib    = { slow = "build/flow/gather_bank/revb/views/gather_bank_slow.lib", typical = "build/flow/gather_bank/revb/views/gather_bank_typical.lib", fast = "build/flow/gather_bank/revb/views/gather_bank_fast.lib" }
report = "build/signoff/gather_bank.revb/report.json"

[[macro]]
name   = "decode_pack"
lef    = "build/flow/decode_pack/views/decode_pack.lef"
gds    = "build/flow/decode_pack/results/asap7/decode_pack/base/6_final.gds"
lib    = { slow = "build/flow/decode_pack/views/decode_pack_slow.lib", typical = "build/flow/decode_pack/views/decode_pack_typical.lib", fast = "build/flow/decode_pack/views/decode_pack_fast.lib" }
report = "build/signoff/decode_pack/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/svd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/svd_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through svd_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_port.request_toggle"]
reason = "APB request toggle into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.ack_toggle"]
reason = "acknowledge toggle back into the apb_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.u_sync.q"]
reason = "synchronized APB reset, seen again in the clk domain for the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_port.held_address", "u_apb_port.held_wdata", "u_apb_port.held_write"]
reason = "request words held while the request toggle is outstanding, taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.ack_rdata", "u_reg_block.ack_error"]
reason = "read data and error flag held with the acknowledge toggle, taken after its synchronizer"

# ----------------------------------------------------------------------------
# Ports without logic
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB port takes each access in its setup phase, so the enable adds nothing; addresses are word addresses, and no register holds a written bit above bit 14 (interface, register map)"

[[allow]]
what   = "constant_output"
names  = ["offs_tkeep[0]", "offs_tkeep[1]", "offs_tkeep[2]", "offs_tkeep[3]"]
reason = "every offsets beat carries at least one whole int32 offset, so the keep bits of its low word are 1 (interface, offsets stream)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan, and the chains and their output gates are added after the clock tree"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points, written by flow/scripts/bumps.tcl from the top's
# floorplan: each rail every 50 um, five points along the strap under a pad
[power]
sources.VDD = [
  ["M9", 343.280, 18.071],
  ["M9", 343.280, 22.071],
  ["M9", 343.280, 26.071],
  ["M9", 343.280, 30.071],
  ["M9", 343.280, 34.071],
  ["M9", 343.280, 68.071],
  ["M9", 343.280, 72.071],
  ["M9", 343.280, 76.071],
  ["M9", 343.280, 80.071],
  ["M9", 343.280, 84.071],
  ["M9", 343.280, 118.071],
  ["M9", 343.280, 122.071],
  ["M9", 343.280, 126.071],
  ["M9", 343.280, 130.071],
  ["M9", 343.280, 134.071],
  ["M9", 343.280, 168.071],
  ["M9", 343.280, 172.071],
  ["M9", 343.280, 176.071],
  ["M9", 343.280, 180.071],
  ["M9", 343.280, 184.071],
  ["M9", 343.280, 218.071],
  ["M9", 343.280, 222.071],
  ["M9", 343.280, 226.071],
  ["M9", 343.280, 230.071],
  ["M9", 343.280, 234.071],
  ["M9", 293.280, 18.071],
  ["M9", 293.280, 22.071],
  ["M9", 293.280, 26.071],
  ["M9", 293.280, 30.071],
  ["M9", 293.280, 34.071],
  ["M9", 293.280, 68.071],
  ["M9", 293.280, 72.071],
  ["M9", 293.280, 76.071],
  ["M9", 293.280, 80.071],
  ["M9", 293.280, 84.071],
  ["M9", 293.280, 118.071],
  ["M9", 293.280, 122.071],
  ["M9", 293.280, 126.071],
  ["M9", 293.280, 130.071],
  ["M9", 293.280, 134.071],
  ["M9", 293.280, 168.071],
  ["M9", 293.280, 172.071],
  ["M9", 293.280, 176.071],
  ["M9", 293.280, 180.071],
  ["M9", 293.280, 184.071],
  ["M9", 293.280, 218.071],
  ["M9", 293.280, 222.071],
  ["M9", 293.280, 226.071],
  ["M9", 293.280, 230.071],
  ["M9", 293.280, 234.071],
  ["M9", 243.280, 18.071],
  ["M9", 243.280, 22.071],
  ["M9", 243.280, 26.071],
  ["M9", 243.280, 30.071],
  ["M9", 243.280, 34.071],
  ["M9", 243.280, 68.071],
  ["M9", 243.280, 72.071],
  ["M9", 243.280, 76.071],
  ["M9", 243.280, 80.071],
  ["M9", 243.280, 84.071],
  ["M9", 243.280, 118.071],
  ["M9", 243.280, 122.071],
  ["M9", 243.280, 126.071],
  ["M9", 243.280, 130.071],
  ["M9", 243.280, 134.071],
  ["M9", 243.280, 168.071],
  ["M9", 243.280, 172.071],
  ["M9", 243.280, 176.071],
  ["M9", 243.280, 180.071],
  ["M9", 243.280, 184.071],
  ["M9", 243.280, 218.071],
  ["M9", 243.280, 222.071],
  ["M9", 243.280, 226.071],
  ["M9", 243.280, 230.071],
  ["M9", 243.280, 234.071],
  ["M9", 193.280, 18.071],
  ["M9", 193.280, 22.071],
  ["M9", 193.280, 26.071],
  ["M9", 193.280, 30.071],
  ["M9", 193.280, 34.071],
  ["M9", 193.280, 68.071],
  ["M9", 193.280, 72.071],
  ["M9", 193.280, 76.071],
  ["M9", 193.280, 80.071],
  ["M9", 193.280, 84.071],
  ["M9", 193.280, 118.071],
  ["M9", 193.280, 122.071],
  ["M9", 193.280, 126.071],
  ["M9", 193.280, 130.071],
  ["M9", 193.280, 134.071],
  ["M9", 193.280, 168.071],
  ["M9", 193.280, 172.071],
  ["M9", 193.280, 176.071],
  ["M9", 193.280, 180.071],
  ["M9", 193.280, 184.071],
  ["M9", 193.280, 218.071],
  ["M9", 193.280, 222.071],
  ["M9", 193.280, 226.071],
  ["M9", 193.280, 230.071],
  ["M9", 193.280, 234.071],
  ["M9", 143.280, 18.071],
  ["M9", 143.280, 22.071],
  ["M9", 143.280, 26.071],
  ["M9", 143.280, 30.071],
  ["M9", 143.280, 34.071],
  ["M9", 143.280, 68.071],
  ["M9", 143.280, 72.071],
  ["M9", 143.280, 76.071],
  ["M9", 143.280, 80.071],
  ["M9", 143.280, 84.071],
  ["M9", 143.280, 118.071],
  ["M9", 143.280, 122.071],
  ["M9", 143.280, 126.071],
  ["M9", 143.280, 130.071],
  ["M9", 143.280, 134.071],
  ["M9", 143.280, 168.071],
  ["M9", 143.280, 172.071],
  ["M9", 143.280, 176.071],
  ["M9", 143.280, 180.071],
  ["M9", 143.280, 184.071],
  ["M9", 143.280, 218.071],
  ["M9", 143.280, 222.071],
  ["M9", 143.280, 226.071],
  ["M9", 143.280, 230.071],
  ["M9", 143.280, 234.071],
  ["M9", 93.280, 18.071],
  ["M9", 93.280, 22.071],
  ["M9", 93.280, 26.071],
  ["M9", 93.280, 30.071],
  ["M9", 93.280, 34.071],
  ["M9", 93.280, 68.071],
  ["M9", 93.280, 72.071],
  ["M9", 93.280, 76.071],
  ["M9", 93.280, 80.071],
  ["M9", 93.280, 84.071],
  ["M9", 93.280, 118.071],
  ["M9", 93.280, 122.071],
  ["M9", 93.280, 126.071],
  ["M9", 93.280, 130.071],
  ["M9", 93.280, 134.071],
  ["M9", 93.280, 168.071],
  ["M9", 93.280, 172.071],
  ["M9", 93.280, 176.071],
  ["M9", 93.280, 180.071],
  ["M9", 93.280, 184.071],
  ["M9", 93.280, 218.071],
  ["M9", 93.280, 222.071],
  ["M9", 93.280, 226.071],
  ["M9", 93.280, 230.071],
  ["M9", 93.280, 234.071],
  ["M9", 43.280, 18.071],
  ["M9", 43.280, 22.071],
  ["M9", 43.280, 26.071],
  ["M9", 43.280, 30.071],
  ["M9", 43.280, 34.071],
  ["M9", 43.280, 68.071],
  ["M9", 43.280, 72.071],
  ["M9", 43.280, 76.071],
  ["M9", 43.280, 80.071],
  ["M9", 43.280, 84.071],
  ["M9", 43.280, 118.071],
  ["M9", 43.280, 122.071],
  ["M9", 43.280, 126.071],
  ["M9", 43.280, 130.071],
  ["M9", 43.280, 134.071],
  ["M9", 43.280, 168.071],
  ["M9", 43.280, 172.071],
  ["M9", 43.280, 176.071],
  ["M9", 43.280, 180.071],
  ["M9", 43.280, 184.071],
  ["M9", 43.280, 218.071],
  ["M9", 43.280, 222.071],
  ["M9", 43.280, 226.071],
  ["M9", 43.280, 230.071],
  ["M9", 43.280, 234.071],
  ["M9", 386.080, 18.071],
  ["M9", 386.080, 22.071],
  ["M9", 386.080, 26.071],
  ["M9", 386.080, 30.071],
  ["M9", 386.080, 34.071],
  ["M9", 386.080, 68.071],
  ["M9", 386.080, 72.071],
  ["M9", 386.080, 76.071],
  ["M9", 386.080, 80.071],
  ["M9", 386.080, 84.071],
  ["M9", 386.080, 118.071],
  ["M9", 386.080, 122.071],
  ["M9", 386.080, 126.071],
  ["M9", 386.080, 130.071],
  ["M9", 386.080, 134.071],
  ["M9", 386.080, 168.071],
  ["M9", 386.080, 172.071],
  ["M9", 386.080, 176.071],
  ["M9", 386.080, 180.071],
  ["M9", 386.080, 184.071],
  ["M9", 386.080, 218.071],
  ["M9", 386.080, 222.071],
  ["M9", 386.080, 226.071],
  ["M9", 386.080, 230.071],
  ["M9", 386.080, 234.071],
  ["M9", 336.080, 18.071],
  ["M9", 336.080, 22.071],
  ["M9", 336.080, 26.071],
  ["M9", 336.080, 30.071],
  ["M9", 336.080, 34.071],
  ["M9", 336.080, 68.071],
  ["M9", 336.080, 72.071],
  ["M9", 336.080, 76.071],
  ["M9", 336.080, 80.071],
  ["M9", 336.080, 84.071],
  ["M9", 336.080, 118.071],
  ["M9", 336.080, 122.071],
  ["M9", 336.080, 126.071],
  ["M9", 336.080, 130.071],
  ["M9", 336.080, 134.071],
  ["M9", 336.080, 168.071],
  ["M9", 336.080, 172.071],
  ["M9", 336.080, 176.071],
  ["M9", 336.080, 180.071],
  ["M9", 336.080, 184.071],
  ["M9", 336.080, 218.071],
  ["M9", 336.080, 222.071],
  ["M9", 336.080, 226.071],
  ["M9", 336.080, 230.071],
  ["M9", 336.080, 234.071],
  ["M9", 286.080, 18.071],
  ["M9", 286.080, 22.071],
  ["M9", 286.080, 26.071],
  ["M9", 286.080, 30.071],
  ["M9", 286.080, 34.071],
  ["M9", 286.080, 68.071],
  ["M9", 286.080, 72.071],
  ["M9", 286.080, 76.071],
  ["M9", 286.080, 80.071],
  ["M9", 286.080, 84.071],
  ["M9", 286.080, 118.071],
  ["M9", 286.080, 122.071],
  ["M9", 286.080, 126.071],
  ["M9", 286.080, 130.071],
  ["M9", 286.080, 134.071],
  ["M9", 286.080, 168.071],
  ["M9", 286.080, 172.071],
  ["M9", 286.080, 176.071],
  ["M9", 286.080, 180.071],
  ["M9", 286.080, 184.071],
  ["M9", 286.080, 218.071],
  ["M9", 286.080, 222.071],
  ["M9", 286.080, 226.071],
  ["M9", 286.080, 230.071],
  ["M9", 286.080, 234.071],
  ["M9", 236.080, 18.071],
  ["M9", 236.080, 22.071],
  ["M9", 236.080, 26.071],
  ["M9", 236.080, 30.071],
  ["M9", 236.080, 34.071],
  ["M9", 236.080, 68.071],
  ["M9", 236.080, 72.071],
  ["M9", 236.080, 76.071],
  ["M9", 236.080, 80.071],
  ["M9", 236.080, 84.071],
  ["M9", 236.080, 118.071],
  ["M9", 236.080, 122.071],
  ["M9", 236.080, 126.071],
  ["M9", 236.080, 130.071],
  ["M9", 236.080, 134.071],
  ["M9", 236.080, 168.071],
  ["M9", 236.080, 172.071],
  ["M9", 236.080, 176.071],
  ["M9", 236.080, 180.071],
  ["M9", 236.080, 184.071],
  ["M9", 236.080, 218.071],
  ["M9", 236.080, 222.071],
  ["M9", 236.080, 226.071],
  ["M9", 236.080, 230.071],
  ["M9", 236.080, 234.071],
  ["M9", 186.080, 18.071],
  ["M9", 186.080, 22.071],
  ["M9", 186.080, 26.071],
  ["M9", 186.080, 30.071],
  ["M9", 186.080, 34.071],
  ["M9", 186.080, 68.071],
  ["M9", 186.080, 72.071],
  ["M9", 186.080, 76.071],
  ["M9", 186.080, 80.071],
  ["M9", 186.080, 84.071],
  ["M9", 186.080, 118.071],
  ["M9", 186.080, 122.071],
  ["M9", 186.080, 126.071],
  ["M9", 186.080, 130.071],
  ["M9", 186.080, 134.071],
  ["M9", 186.080, 168.071],
  ["M9", 186.080, 172.071],
  ["M9", 186.080, 176.071],
  ["M9", 186.080, 180.071],
  ["M9", 186.080, 184.071],
  ["M9", 186.080, 218.071],
  ["M9", 186.080, 222.071],
  ["M9", 186.080, 226.071],
  ["M9", 186.080, 230.071],
  ["M9", 186.080, 234.071],
  ["M9", 136.080, 18.071],
  ["M9", 136.080, 22.071],
  ["M9", 136.080, 26.071],
  ["M9", 136.080, 30.071],
  ["M9", 136.080, 34.071],
  ["M9", 136.080, 68.071],
  ["M9", 136.080, 72.071],
  ["M9", 136.080, 76.071],
  ["M9", 136.080, 80.071],
  ["M9", 136.080, 84.071],
  ["M9", 136.080, 118.071],
  ["M9", 136.080, 122.071],
  ["M9", 136.080, 126.071],
  ["M9", 136.080, 130.071],
  ["M9", 136.080, 134.071],
  ["M9", 136.080, 168.071],
  ["M9", 136.080, 172.071],
  ["M9", 136.080, 176.071],
  ["M9", 136.080, 180.071],
  ["M9", 136.080, 184.071],
  ["M9", 136.080, 218.071],
  ["M9", 136.080, 222.071],
  ["M9", 136.080, 226.071],
  ["M9", 136.080, 230.071],
  ["M9", 136.080, 234.071],
  ["M9", 86.080, 18.071],
  ["M9", 86.080, 22.071],
  ["M9", 86.080, 26.071],
  ["M9", 86.080, 30.071],
  ["M9", 86.080, 34.071],
  ["M9", 86.080, 68.071],
  ["M9", 86.080, 72.071],
  ["M9", 86.080, 76.071],
  ["M9", 86.080, 80.071],
  ["M9", 86.080, 84.071],
  ["M9", 86.080, 118.071],
  ["M9", 86.080, 122.071],
  ["M9", 86.080, 126.071],
  ["M9", 86.080, 130.071],
  ["M9", 86.080, 134.071],
  ["M9", 86.080, 168.071],
  ["M9", 86.080, 172.071],
  ["M9", 86.080, 176.071],
  ["M9", 86.080, 180.071],
  ["M9", 86.080, 184.071],
  ["M9", 86.080, 218.071],
  ["M9", 86.080, 222.071],
  ["M9", 86.080, 226.071],
  ["M9", 86.080, 230.071],
  ["M9", 86.080, 234.071],
  ["M9", 36.080, 18.071],
  ["M9", 36.080, 22.071],
  ["M9", 36.080, 26.071],
  ["M9", 36.080, 30.071],
  ["M9", 36.080, 34.071],
  ["M9", 36.080, 68.071],
  ["M9", 36.080, 72.071],
  ["M9", 36.080, 76.071],
  ["M9", 36.080, 80.071],
  ["M9", 36.080, 84.071],
  ["M9", 36.080, 118.071],
  ["M9", 36.080, 122.071],
  ["M9", 36.080, 126.071],
  ["M9", 36.080, 130.071],
  ["M9", 36.080, 134.071],
  ["M9", 36.080, 168.071],
  ["M9", 36.080, 172.071],
  ["M9", 36.080, 176.071],
  ["M9", 36.080, 180.071],
  ["M9", 36.080, 184.071],
  ["M9", 36.080, 218.071],
  ["M9", 36.080, 222.071],
  ["M9", 36.080, 226.071],
  ["M9", 36.080, 230.071],
  ["M9", 36.080, 234.071],
]
sources.VSS = [
  ["M9", 368.280, 43.071],
  ["M9", 368.280, 47.071],
  ["M9", 368.280, 51.071],
  ["M9", 368.280, 55.071],
  ["M9", 368.280, 59.071],
  ["M9", 368.280, 93.071],
  ["M9", 368.280, 97.071],
  ["M9", 368.280, 101.071],
  ["M9", 368.280, 105.071],
  ["M9", 368.280, 109.071],
  ["M9", 368.280, 143.071],
  ["M9", 368.280, 147.071],
  ["M9", 368.280, 151.071],
  ["M9", 368.280, 155.071],
  ["M9", 368.280, 159.071],
  ["M9", 368.280, 193.071],
  ["M9", 368.280, 197.071],
  ["M9", 368.280, 201.071],
  ["M9", 368.280, 205.071],
  ["M9", 368.280, 209.071],
  ["M9", 368.280, 243.071],
  ["M9", 368.280, 247.071],
  ["M9", 368.280, 251.071],
  ["M9", 368.280, 255.071],
  ["M9", 368.280, 259.071],
  ["M9", 318.280, 43.071],
  ["M9", 318.280, 47.071],
  ["M9", 318.280, 51.071],
  ["M9", 318.280, 55.071],
  ["M9", 318.280, 59.071],
  ["M9", 318.280, 93.071],
  ["M9", 318.280, 97.071],
  ["M9", 318.280, 101.071],
  ["M9", 318.280, 105.071],
  ["M9", 318.280, 109.071],
  ["M9", 318.280, 143.071],
  ["M9", 318.280, 147.071],
  ["M9", 318.280, 151.071],
  ["M9", 318.280, 155.071],
  ["M9", 318.280, 159.071],
  ["M9", 318.280, 193.071],
  ["M9", 318.280, 197.071],
  ["M9", 318.280, 201.071],
  ["M9", 318.280, 205.071],
  ["M9", 318.280, 209.071],
  ["M9", 318.280, 243.071],
  ["M9", 318.280, 247.071],
  ["M9", 318.280, 251.071],
  ["M9", 318.280, 255.071],
  ["M9", 318.280, 259.071],
  ["M9", 268.280, 43.071],
  ["M9", 268.280, 47.071],
  ["M9", 268.280, 51.071],
  ["M9", 268.280, 55.071],
  ["M9", 268.280, 59.071],
  ["M9", 268.280, 93.071],
  ["M9", 268.280, 97.071],
  ["M9", 268.280, 101.071],
  ["M9", 268.280, 105.071],
  ["M9", 268.280, 109.071],
  ["M9", 268.280, 143.071],
  ["M9", 268.280, 147.071],
  ["M9", 268.280, 151.071],
  ["M9", 268.280, 155.071],
  ["M9", 268.280, 159.071],
  ["M9", 268.280, 193.071],
  ["M9", 268.280, 197.071],
  ["M9", 268.280, 201.071],
  ["M9", 268.280, 205.071],
  ["M9", 268.280, 209.071],
  ["M9", 268.280, 243.071],
  ["M9", 268.280, 247.071],
  ["M9", 268.280, 251.071],
  ["M9", 268.280, 255.071],
  ["M9", 268.280, 259.071],
  ["M9", 218.280, 43.071],
  ["M9", 218.280, 47.071],
  ["M9", 218.280, 51.071],
  ["M9", 218.280, 55.071],
  ["M9", 218.280, 59.071],
  ["M9", 218.280, 93.071],
  ["M9", 218.280, 97.071],
  ["M9", 218.280, 101.071],
  ["M9", 218.280, 105.071],
  ["M9", 218.280, 109.071],
  ["M9", 218.280, 143.071],
  ["M9", 218.280, 147.071],
  ["M9", 218.280, 151.071],
  ["M9", 218.280, 155.071],
  ["M9", 218.280, 159.071],
  ["M9", 218.280, 193.071],
  ["M9", 218.280, 197.071],
  ["M9", 218.280, 201.071],
  ["M9", 218.280, 205.071],
  ["M9", 218.280, 209.071],
  ["M9", 218.280, 243.071],
  ["M9", 218.280, 247.071],
  ["M9", 218.280, 251.071],
  ["M9", 218.280, 255.071],
  ["M9", 218.280, 259.071],
  ["M9", 168.280, 43.071],
  ["M9", 168.280, 47.071],
  ["M9", 168.280, 51.071],
  ["M9", 168.280, 55.071],
  ["M9", 168.280, 59.071],
  ["M9", 168.280, 93.071],
  ["M9", 168.280, 97.071],
  ["M9", 168.280, 101.071],
  ["M9", 168.280, 105.071],
  ["M9", 168.280, 109.071],
  ["M9", 168.280, 143.071],
  ["M9", 168.280, 147.071],
  ["M9", 168.280, 151.071],
  ["M9", 168.280, 155.071],
  ["M9", 168.280, 159.071],
  ["M9", 168.280, 193.071],
  ["M9", 168.280, 197.071],
  ["M9", 168.280, 201.071],
  ["M9", 168.280, 205.071],
  ["M9", 168.280, 209.071],
  ["M9", 168.280, 243.071],
  ["M9", 168.280, 247.071],
  ["M9", 168.280, 251.071],
  ["M9", 168.280, 255.071],
  ["M9", 168.280, 259.071],
  ["M9", 118.280, 43.071],
  ["M9", 118.280, 47.071],
  ["M9", 118.280, 51.071],
  ["M9", 118.280, 55.071],
  ["M9", 118.280, 59.071],
  ["M9", 118.280, 93.071],
  ["M9", 118.280, 97.071],
  ["M9", 118.280, 101.071],
  ["M9", 118.280, 105.071],
  ["M9", 118.280, 109.071],
  ["M9", 118.280, 143.071],
  ["M9", 118.280, 147.071],
  ["M9", 118.280, 151.071],
  ["M9", 118.280, 155.071],
  ["M9", 118.280, 159.071],
  ["M9", 118.280, 193.071],
  ["M9", 118.280, 197.071],
  ["M9", 118.280, 201.071],
  ["M9", 118.280, 205.071],
  ["M9", 118.280, 209.071],
  ["M9", 118.280, 243.071],
  ["M9", 118.280, 247.071],
  ["M9", 118.280, 251.071],
  ["M9", 118.280, 255.071],
  ["M9", 118.280, 259.071],
  ["M9", 68.280, 43.071],
  ["M9", 68.280, 47.071],
  ["M9", 68.280, 51.071],
  ["M9", 68.280, 55.071],
  ["M9", 68.280, 59.071],
  ["M9", 68.280, 93.071],
  ["M9", 68.280, 97.071],
  ["M9", 68.280, 101.071],
  ["M9", 68.280, 105.071],
  ["M9", 68.280, 109.071],
  ["M9", 68.280, 143.071],
  ["M9", 68.280, 147.071],
  ["M9", 68.280, 151.071],
  ["M9", 68.280, 155.071],
  ["M9", 68.280, 159.071],
  ["M9", 68.280, 193.071],
  ["M9", 68.280, 197.071],
  ["M9", 68.280, 201.071],
  ["M9", 68.280, 205.071],
  ["M9", 68.280, 209.071],
  ["M9", 68.280, 243.071],
  ["M9", 68.280, 247.071],
  ["M9", 68.280, 251.071],
  ["M9", 68.280, 255.071],
  ["M9", 68.280, 259.071],
  ["M9", 18.280, 43.071],
  ["M9", 18.280, 47.071],
  ["M9", 18.280, 51.071],
  ["M9", 18.280, 55.071],
  ["M9", 18.280, 59.071],
  ["M9", 18.280, 93.071],
  ["M9", 18.280, 97.071],
  ["M9", 18.280, 101.071],
  ["M9", 18.280, 105.071],
  ["M9", 18.280, 109.071],
  ["M9", 18.280, 143.071],
  ["M9", 18.280, 147.071],
  ["M9", 18.280, 151.071],
  ["M9", 18.280, 155.071],
  ["M9", 18.280, 159.071],
  ["M9", 18.280, 193.071],
  ["M9", 18.280, 197.071],
  ["M9", 18.280, 201.071],
  ["M9", 18.280, 205.071],
  ["M9", 18.280, 209.071],
  ["M9", 18.280, 243.071],
  ["M9", 18.280, 247.071],
  ["M9", 18.280, 251.071],
  ["M9", 18.280, 255.071],
  ["M9", 18.280, 259.071],
  ["M9", 361.080, 43.071],
  ["M9", 361.080, 47.071],
  ["M9", 361.080, 51.071],
  ["M9", 361.080, 55.071],
  ["M9", 361.080, 59.071],
  ["M9", 361.080, 93.071],
  ["M9", 361.080, 97.071],
  ["M9", 361.080, 101.071],
  ["M9", 361.080, 105.071],
  ["M9", 361.080, 109.071],
  ["M9", 361.080, 143.071],
  ["M9", 361.080, 147.071],
  ["M9", 361.080, 151.071],
  ["M9", 361.080, 155.071],
  ["M9", 361.080, 159.071],
  ["M9", 361.080, 193.071],
  ["M9", 361.080, 197.071],
  ["M9", 361.080, 201.071],
  ["M9", 361.080, 205.071],
  ["M9", 361.080, 209.071],
  ["M9", 361.080, 243.071],
  ["M9", 361.080, 247.071],
  ["M9", 361.080, 251.071],
  ["M9", 361.080, 255.071],
  ["M9", 361.080, 259.071],
  ["M9", 311.080, 43.071],
  ["M9", 311.080, 47.071],
  ["M9", 311.080, 51.071],
  ["M9", 311.080, 55.071],
  ["M9", 311.080, 59.071],
  ["M9", 311.080, 93.071],
  ["M9", 311.080, 97.071],
  ["M9", 311.080, 101.071],
  ["M9", 311.080, 105.071],
  ["M9", 311.080, 109.071],
  ["M9", 311.080, 143.071],
  ["M9", 311.080, 147.071],
  ["M9", 311.080, 151.071],
  ["M9", 311.080, 155.071],
  ["M9", 311.080, 159.071],
  ["M9", 311.080, 193.071],
  ["M9", 311.080, 197.071],
  ["M9", 311.080, 201.071],
  ["M9", 311.080, 205.071],
  ["M9", 311.080, 209.071],
  ["M9", 311.080, 243.071],
  ["M9", 311.080, 247.071],
  ["M9", 311.080, 251.071],
  ["M9", 311.080, 255.071],
  ["M9", 311.080, 259.071],
  ["M9", 261.080, 43.071],
  ["M9", 261.080, 47.071],
  ["M9", 261.080, 51.071],
  ["M9", 261.080, 55.071],
  ["M9", 261.080, 59.071],
  ["M9", 261.080, 93.071],
  ["M9", 261.080, 97.071],
  ["M9", 261.080, 101.071],
  ["M9", 261.080, 105.071],
  ["M9", 261.080, 109.071],
  ["M9", 261.080, 143.071],
  ["M9", 261.080, 147.071],
  ["M9", 261.080, 151.071],
  ["M9", 261.080, 155.071],
  ["M9", 261.080, 159.071],
  ["M9", 261.080, 193.071],
  ["M9", 261.080, 197.071],
  ["M9", 261.080, 201.071],
  ["M9", 261.080, 205.071],
  ["M9", 261.080, 209.071],
  ["M9", 261.080, 243.071],
  ["M9", 261.080, 247.071],
  ["M9", 261.080, 251.071],
  ["M9", 261.080, 255.071],
  ["M9", 261.080, 259.071],
  ["M9", 211.080, 43.071],
  ["M9", 211.080, 47.071],
  ["M9", 211.080, 51.071],
  ["M9", 211.080, 55.071],
  ["M9", 211.080, 59.071],
  ["M9", 211.080, 93.071],
  ["M9", 211.080, 97.071],
  ["M9", 211.080, 101.071],
  ["M9", 211.080, 105.071],
  ["M9", 211.080, 109.071],
  ["M9", 211.080, 143.071],
  ["M9", 211.080, 147.071],
  ["M9", 211.080, 151.071],
  ["M9", 211.080, 155.071],
  ["M9", 211.080, 159.071],
  ["M9", 211.080, 193.071],
  ["M9", 211.080, 197.071],
  ["M9", 211.080, 201.071],
  ["M9", 211.080, 205.071],
  ["M9", 211.080, 209.071],
  ["M9", 211.080, 243.071],
  ["M9", 211.080, 247.071],
  ["M9", 211.080, 251.071],
  ["M9", 211.080, 255.071],
  ["M9", 211.080, 259.071],
  ["M9", 161.080, 43.071],
  ["M9", 161.080, 47.071],
  ["M9", 161.080, 51.071],
  ["M9", 161.080, 55.071],
  ["M9", 161.080, 59.071],
  ["M9", 161.080, 93.071],
  ["M9", 161.080, 97.071],
  ["M9", 161.080, 101.071],
  ["M9", 161.080, 105.071],
  ["M9", 161.080, 109.071],
  ["M9", 161.080, 143.071],
  ["M9", 161.080, 147.071],
  ["M9", 161.080, 151.071],
  ["M9", 161.080, 155.071],
  ["M9", 161.080, 159.071],
  ["M9", 161.080, 193.071],
  ["M9", 161.080, 197.071],
  ["M9", 161.080, 201.071],
  ["M9", 161.080, 205.071],
  ["M9", 161.080, 209.071],
  ["M9", 161.080, 243.071],
  ["M9", 161.080, 247.071],
  ["M9", 161.080, 251.071],
  ["M9", 161.080, 255.071],
  ["M9", 161.080, 259.071],
  ["M9", 111.080, 43.071],
  ["M9", 111.080, 47.071],
  ["M9", 111.080, 51.071],
  ["M9", 111.080, 55.071],
  ["M9", 111.080, 59.071],
  ["M9", 111.080, 93.071],
  ["M9", 111.080, 97.071],
  ["M9", 111.080, 101.071],
  ["M9", 111.080, 105.071],
  ["M9", 111.080, 109.071],
  ["M9", 111.080, 143.071],
  ["M9", 111.080, 147.071],
  ["M9", 111.080, 151.071],
  ["M9", 111.080, 155.071],
  ["M9", 111.080, 159.071],
  ["M9", 111.080, 193.071],
  ["M9", 111.080, 197.071],
  ["M9", 111.080, 201.071],
  ["M9", 111.080, 205.071],
  ["M9", 111.080, 209.071],
  ["M9", 111.080, 243.071],
  ["M9", 111.080, 247.071],
  ["M9", 111.080, 251.071],
  ["M9", 111.080, 255.071],
  ["M9", 111.080, 259.071],
  ["M9", 61.080, 43.071],
  ["M9", 61.080, 47.071],
  ["M9", 61.080, 51.071],
  ["M9", 61.080, 55.071],
  ["M9", 61.080, 59.071],
  ["M9", 61.080, 93.071],
  ["M9", 61.080, 97.071],
  ["M9", 61.080, 101.071],
  ["M9", 61.080, 105.071],
  ["M9", 61.080, 109.071],
  ["M9", 61.080, 143.071],
  ["M9", 61.080, 147.071],
  ["M9", 61.080, 151.071],
  ["M9", 61.080, 155.071],
  ["M9", 61.080, 159.071],
  ["M9", 61.080, 193.071],
  ["M9", 61.080, 197.071],
  ["M9", 61.080, 201.071],
  ["M9", 61.080, 205.071],
  ["M9", 61.080, 209.071],
  ["M9", 61.080, 243.071],
  ["M9", 61.080, 247.071],
  ["M9", 61.080, 251.071],
  ["M9", 61.080, 255.071],
  ["M9", 61.080, 259.071],
  ["M9", 11.080, 43.071],
  ["M9", 11.080, 47.071],
  ["M9", 11.080, 51.071],
  ["M9", 11.080, 55.071],
  ["M9", 11.080, 59.071],
  ["M9", 11.080, 93.071],
  ["M9", 11.080, 97.071],
  ["M9", 11.080, 101.071],
  ["M9", 11.080, 105.071],
  ["M9", 11.080, 109.071],
  ["M9", 11.080, 143.071],
  ["M9", 11.080, 147.071],
  ["M9", 11.080, 151.071],
  ["M9", 11.080, 155.071],
  ["M9", 11.080, 159.071],
  ["M9", 11.080, 193.071],
  ["M9", 11.080, 197.071],
  ["M9", 11.080, 201.071],
  ["M9", 11.080, 205.071],
  ["M9", 11.080, 209.071],
  ["M9", 11.080, 243.071],
  ["M9", 11.080, 247.071],
  ["M9", 11.080, 251.071],
  ["M9", 11.080, 255.071],
  ["M9", 11.080, 259.071],
]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The flow's deck drops M1 to M3 spacing faults between long edges that end
# at short ones; this deck measures them (items own/drc_short_edges/RULE)
[decks]
own = ["flow/checks/drc_short_edges.drc"]

[files]
synth = "build/flow/svd_top/revb/1_2_yosys.v"
odb   = "build/flow/svd_top/revb/6_final.odb"
gds   = "build/flow/svd_top/revb/6_final.gds"

# ----------------------------------------------------------------------------
# Revision B is an ECO on revision A's routed layout
# ----------------------------------------------------------------------------
# The clock tree, the macros, the outer pins and the outline stay as in
# revision A. The new flip-flops join existing clock leaves, so they are the
# only new sinks of the tree.
[frozen]
start  = "build/flow/svd_top/results/asap7/svd_top/base/6_final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_view_ingress/malformed", "u_reg_block/malformed_flag"]
reason = "revision B adds its flip-flops to existing clock leaves; nothing else of the tree changes"

# At most 300 cells added or moved by the change
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Clocks, resets and scan ports, and every port in shift mode, where the
# tester drives the block at 10 ns: the view stream's budget as the floor
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
