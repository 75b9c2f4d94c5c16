name,figure,value
zsa_channel,bench_bin_cycles,629
zsa_channel,bench_header_hit_cycles,7
zsa_channel,cell_area_um2,6422.69
zsa_channel,core_area_um2,13566.6
zsa_channel,die_area_um2,14086.4
zsa_channel,synth_cells,33831
zsa_channel,wire_length_um,0
