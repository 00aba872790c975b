# Copy of a layout with the clock pin of one SRAM taken off its net
read_db $::env(INPUT_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        puts "cut: [$inst getName]/clk is on no net"
        break
    }
}
write_db $::env(OUTPUT_DB)
