rtl/csa_tree.sv
rtl/booth_encode.sv
rtl/booth_product.sv
rtl/mod_add.sv
rtl/mod_sub.sv
rtl/mod_reduce.sv
rtl/fp2_mul.sv
rtl/fold_lane.sv
