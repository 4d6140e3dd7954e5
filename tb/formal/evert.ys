read_verilog -sv src/rtl/top/apb_regs.v src/rtl/common/ctx_sync2.v
prep -top apb_regs
flatten
dffunmap

# drop the synchronizers' port names, or each of their flops is everted once a name
opt_clean -purge
expose -evert-dff
opt_clean

rename apb_regs apb_regs_next
write_verilog -noattr apb_regs_next.v
write_json apb_regs_next.json
