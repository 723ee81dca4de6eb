# ---------------------------------------------------------------
# clock_root_delayed.tcl    The first two tree levels made delay cells
# ---------------------------------------------------------------
# expect: FAIL, insertion delay

# Every buffer on the clk_core port net, and every buffer that those drive,
# becomes a delay cell. All register arrivals move together by two delay
# cells, so skew holds and only the insertion delay can fail.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm clk_core] getNet]
set level [list $net]
set swapped 0
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
            incr swapped
            lappend next [[$inst findITerm X] getNet]
        }
    }
    set level $next
}
if {$swapped == 0} {
    error "clock_root_delayed.tcl: no buffer on the clk_core port net"
}
puts "clock_root_delayed: $swapped buffers in the first two levels now sg13g2_dlygate4sd3_1"
write_db $::env(CASE_OUTPUT)
