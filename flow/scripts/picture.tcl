set lefs [open [file dirname $::env(OUT)]/lefs.txt]
foreach lef [read $lefs] { read_lef $lef }
close $lefs
read_def $::env(DEF)
save_image -resolution 0.02 $::env(OUT).png
