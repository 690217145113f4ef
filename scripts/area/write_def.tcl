set database $::env(AREA_DATABASE)
set def $::env(AREA_DEF)
if {$database eq "" || ![file readable $database]} { error "area: cannot read the database '$database'" }

read_db $database
if {[ord::get_db_block] eq "NULL"} { error "area: $database holds no design" }

write_def $def
puts "area: $database written to $def"
