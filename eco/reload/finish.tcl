# Reload ECO: the spliced top as the flow's database

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Hold the spare gates and their ties again, as release 2.0 did
# The spare flops stay free, since the clock tree builder refuses dont_touch sinks.
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_zero [$net getName]] || [string match spare_*_one [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "finish: $held spare gates held"

write_db $::env(ECO_OUT)
