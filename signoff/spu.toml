include = ["signoff/spu.limits.toml", "signoff/$revision.toml"]
name = "spu-$revision"

[vars]
revision = "base"

# memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/spu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch joins a chain where it passes from one clock domain to the other"

# register bus
[[allow]]
what = "constant_output"
names = ["ahb_rdata[24]", "ahb_rdata[25]", "ahb_rdata[26]", "ahb_rdata[27]", "ahb_rdata[28]", "ahb_rdata[29]", "ahb_rdata[30]"]
reason = "no register holds bits 30 to 24, which read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]",
         "ahb_wdata[30]"]
reason = "a sequential transfer is taken like a nonsequential one, and no register takes write bits 30 to 24"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, released through reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and reset_sync stays out of the chains"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.request*", "u_regs.u_register_file.acknowledge*", "u_regs.core_rst_n*"]
to = ["*sync_meta_q"]
reason = "request and acknowledge of the four-phase handshake, and the register bus copy of the core reset seen from the bus side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_*", "u_regs.u_register_file.response*"]
reason = "held steady while the handshake is open, and captured through a clock gate that the synchronized handshake opens"

[power]
workload = "test=workload,seed=1"
