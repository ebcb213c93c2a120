# ------------------------------------------------------------------
# scan_settings.tcl: scan chain count and excluded flops
# ------------------------------------------------------------------

set scan_chains 16

# Synchronizer, reset-synchronizer and clock-mux flops stay off the
# chains. Synchronizer wrappers are named u_*sync in every unit.
set scan_excluded {
  {^u_clk_mux[./]}
  {^u_core_reset[./]}
  {^u_fabric_reset[./]}
  {(^|[./])u_[A-Za-z0-9_]*sync[./]}
}

set scan_lockup_cell DLLx1_ASAP7_75t_R
