read_verilog -sv -formal ../../rtl/dca_init_sweep.v sweep_bit4.sv
prep -top sweep_bit4 -flatten
chformal -lower
sat -tempinduct -prove-asserts -set-init-zero -set-at 1 rst 1 -seq 1 -maxsteps 4 -verify
