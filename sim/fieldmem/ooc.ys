read_verilog -noblackbox -DSYNTHESIS rtl/cells/fpga/me_sram_2p.v
read_verilog -DSYNTHESIS rtl/fieldmem/me_sdram_ctrl.v rtl/fieldmem/me_field_writer.v rtl/fieldmem/me_window_refill.v rtl/fieldmem/me_vector_ring.v rtl/fieldmem/me_fieldmem.v
synth_ecp5 -top me_fieldmem -nowidelut
select -assert-none t:me_*
