synth_ecp5 -top template_fit -json build/fit/ooc/template_fit.json
tee -o build/fit/ooc/template_fit_stat.txt stat
