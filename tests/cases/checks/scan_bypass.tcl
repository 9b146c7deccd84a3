set block [ord::get_db_block]

# the second flop of chain 2 is bypassed, so the chain is one flop short
set net [[$block findBTerm {scan_in[2]}] getNet]
while {1} {
    set first ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set first [$iterm getInst]
        }
    }
    if {$first ne ""} break
    set buffer [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set net [[$buffer findITerm Y] getNet]
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set second [$iterm getInst]
    }
}
set third_input ""
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set third_input $iterm
    }
}
puts "scan_bypass: [$second getName] left out of chain 2"
$third_input disconnect
$third_input connect [[$first findITerm QN] getNet]
