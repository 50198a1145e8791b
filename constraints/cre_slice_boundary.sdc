# cre_slice drive and load (fF)

# Kept apart from the mode files, which also serve to write the slice's timing
# views: a driving cell on the clock port would be counted into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
