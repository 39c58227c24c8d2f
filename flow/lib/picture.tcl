# Picture of a routed level for the documents, from its DEF.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -width 600 $::env(IMAGE)
