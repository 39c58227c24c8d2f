diff -ru a/tb/proofs/position_read.sby b/tb/proofs/position_read.sby
--- a/tb/proofs/position_read.sby
+++ b/tb/proofs/position_read.sby
@@ -9,9 +9,9 @@
 # boundary, is the environment here. Its other assertions are left out.
 [script]
 read_slang clock_gate.sv ICGx1_ASAP7_75t_L.sv csa_tree.sv booth_encode.sv booth_product.sv mod_add.sv mod_sub.sv mod_reduce.sv fp2_mul.sv fold_lane.sv position_read.sv --top fold_lane
-chformal -assert2assume a:src=fold_lane.sv:156.*
-chformal -remove a:src=fold_lane.sv:12*
-chformal -remove a:src=fold_lane.sv:634.*
+chformal -assert2assume a:src=fold_lane.sv:165.*
+chformal -remove a:src=fold_lane.sv:130.* a:src=fold_lane.sv:132.* a:src=fold_lane.sv:133.*
+chformal -remove a:src=fold_lane.sv:643.*
 prep -top fold_lane
 
 [files]
