# A netlist that lost its plain data flip-flops: every sdfxtp is taken out of the layout
foreach inst [[block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
