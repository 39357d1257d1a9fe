yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

# The top sees the hardened bank only through its ports. The bank's RTL is
# elaborated once against the kit's cells and macros as black boxes, and its
# top module is written out as an empty black box of the same ports.
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top gfd_bank --ignore-assertions {*}$::env(BANK_RTL)
hierarchy -top gfd_bank
blackbox gfd_bank
setattr -mod -unset top =gfd_bank
select =gfd_bank
write_verilog -blackboxes -selected $::env(BANK_BOX)
