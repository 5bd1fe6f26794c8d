source flow/kit.tcl
set results $::env(RESULTS)
set views $results/views
file mkdir $views
read_db $results/6_final.odb

write_abstract_lef -bloat_occupied_layers $views/dawsonite_eva.lef
write_verilog $views/dawsonite_eva.v
