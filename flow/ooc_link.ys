read_slang flow/ooc_link.v rtl/board_pkg.sv rtl/link/link_sync.sv rtl/link/link_align.sv rtl/link/link_rx.sv --top link_rx
synth_ecp5 -top link_rx -json build/link/ooc/link_rx.json
tee -o build/link/ooc/synth_stat.txt stat
