yosys -import

set lib_dir $::env(RX_LIB_DIR)
set out $::env(RX_OUT)
set rtl $::env(RX_RTL)

# READ
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang -D SYNTHESIS --top qos_rx $rtl rtl/qos_icg.v

# SYNTHESIS
# The typical corner maps the logic, so that the SS and FF views time the same netlist. The
# abc script aims at 300 ps, which it does not reach, so that it buffers and sizes the wide nets
# as the flow's repair would. The default script leaves each fanout on one x1 cell.
synth -top qos_rx -flatten
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib -dont_use *SDF* -dont_use *ASRHQN* -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFHQNx2* -dont_use DFFHQNx3*
abc -script [file dirname [info script]]/abc.script {*}[join [lmap path [glob $out/lib/*.lib] {list -liberty $path}]] -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use *SL_ASAP7*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat {*}[join [lmap path [glob $out/lib/*.lib] {list -liberty $path}]] -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
write_verilog -noattr $out/qos_rx.v
