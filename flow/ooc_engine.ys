synth_ecp5 -top wiener_engine -json build/core/ooc/wiener_engine.json
tee -o build/core/ooc/wiener_engine_stat.txt stat
