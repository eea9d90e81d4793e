# ==============================================================================
# finish.tcl  Final layout, netlist and GDS of the top
# ==============================================================================
read_db $::env(LAYOUT_IN)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(LAYOUT_OUT)

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------
write_def     $out/rp3a_top.def
write_verilog $out/rp3a_top.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef    $out/rp3a_top.spef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The partitions' GDS and the kit's SRAM GDS are merged in. The PHY has no
# layout and stays an empty cell, which GDS_ALLOW_EMPTY lets through.
exec klayout -zz \
    -rd design_name=rp3a_top \
    -rd in_def=$out/rp3a_top.def \
    -rd in_files=$::env(LAYOUT_GDS_CELLS) \
    -rd tech_file=$::env(LAYOUT_LYT) \
    -rd layer_map= \
    -rd seal_file= \
    -rd out_file=$out/rp3a_top.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1
