set lef_list [expr {[info exists ::env(LEF_LIST)] ? $::env(LEF_LIST) : "[file dirname $::env(OUT)]/lefs.txt"}]
set lefs [open $lef_list]
foreach lef [read $lefs] { read_lef $lef }
close $lefs
read_def $::env(DEF)

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.02}]
save_image -resolution $resolution $::env(OUT).png
