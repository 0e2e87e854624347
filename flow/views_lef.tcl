source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FINAL_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top reaches the pins
# on the edges from outside.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "views_lef: $::env(LEF_FILE)"
