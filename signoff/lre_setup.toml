# ------------------------------------------------------------------
# lre_setup.toml: modes, ports, macros, scan and crossings of the block
# ------------------------------------------------------------------

# The timing audit traces the paths of each data port alone, twice. In
# the whole run of r09 it took 68 minutes for full, 69 for derated and
# 47 for shift at SS, against the default time-out of 60 minutes.
patience = 3

# ------------------------------------------------------------------
# Modes, main mode first
# ------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/lre_full.sdc"]

[[mode]]
name = "derated"
sdc  = ["constraints/lre_derated.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lre_shift.sdc"]

# ------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ------------------------------------------------------------------

[[timing.port]]
name   = ["clk_pll_a", "clk_pll_b", "hclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["core_clk_out"]
load_ff = 10.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["fg_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["mem_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["ahb_*"]
modes      = ["shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted and stitched after placement"

# ------------------------------------------------------------------
# Latches and unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core tree to the fabric tree"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB slave takes word transfers only and answers every burst, protection and lock type alike"

# ------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
reason = "asynchronous rate select, two flops in each PLL domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_mux.enable_a*", "u_clk_mux.enable_b*"]
to     = ["u_clk_mux.u_enable_a_at_b.capture*", "u_clk_mux.u_enable_b_at_a.capture*"]
reason = "gate enables of the clock mux, passed as a token between the PLL domains"

[[crossing]]
scheme = "reset"
from   = ["clk_rst_n"]
reason = "power-on reset of the clock mux, a reset synchronizer in each PLL domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
reason = "fabric reset, released through the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_fabric*"]
to     = ["u_regs.u_request_sync.capture*"]
reason = "register access request from the fabric to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_core*", "u_regs.irq_core*", "u_core_reset.rst_out_n*"]
to     = ["u_regs.u_acknowledge_sync.capture*", "u_regs.u_irq_sync.capture*",
          "u_regs.u_core_reset_sync.capture*"]
reason = "acknowledge, interrupt and core-running flags from the core to the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_index*", "u_regs.access_write*", "u_regs.access_wdata*"]
reason = "access held by the fabric while its request is high, read by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata*"]
to     = ["u_regs.hrdata_reg*"]
reason = "read data held by the core until the next request, loaded by the fabric under the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, held for the whole of a test and by case analysis in every mode"
