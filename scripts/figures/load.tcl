proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "figure: setting $name is missing" }
    return $::env($name)
}

set database [setting FIGURE_DATABASE]
set level [setting FIGURE_LEVEL]
set limit [setting FIGURE_LIMIT]
if {![file readable $database]} { error "figure: cannot read $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "figure: $database holds no design" }
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(FIGURE_FAULT)] && $::env(FIGURE_FAULT) ne ""} { source $::env(FIGURE_FAULT) }

# Fill, decap, taps and end caps are left out of every count.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} ||
                  [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc report_figure {name value comparison} {
    global limit
    puts [format "FIGURE %s %.1f" $name $value]
    if {!([expr "$value $comparison $limit"])} {
        puts [format "figure: %s is %.1f, the target is %s %s" $name $value $comparison $limit]
        exit 1
    }
}
