# ---------------------------------------------------------------------------
# eco2_patch.tcl   Logic of ECO revision 2 from register names
# ---------------------------------------------------------------------------
# Sourced with block set, by the stage and by the reference netlist.

# Registers by their RTL names. The fabric's flag of the core is the net on
# core_up_q's D pin, which the synchronizer's last flop drives, so every
# input of the new term is a settled hclk register.
proc q_net {name} {
    global block
    set net [[[find_register $block $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco2: $name drives no net" }
    return $net
}
set sent_net    [q_net u_ahb.u_regs.ctrl_sent_q]
set dirty_net   [q_net u_ahb.u_regs.ctrl_dirty_q]
set written_net [q_net u_ahb.u_regs.ctrl_written_q]
set up_q_net    [q_net u_ahb.u_regs.core_up_q]
set flag_net    [[[find_register $block u_ahb.u_regs.core_up_q] findITerm D] getNet]

# Repair may buffer the flag on its way to core_up_q (run 68), and a buffer
# carries the same settled value.
set source_net $flag_net
for {set step 0} {$step < 4 && $source_net ne [q_net u_ahb.u_core_flag.u_sync.sync_q]} {incr step} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} break
    set source_net [[[$driver getInst] findITerm A] getNet]
}
if {$source_net ne [q_net u_ahb.u_core_flag.u_sync.sync_q]} {
    error "eco2: core_up_q's D is not the flag synchronizer's output"
}
set target [find_register $block {u_ahb.u_slave.hrdata_q[6]}]

proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

# gates between the read data register's D and the registers and ports
set cone [dict create]
set pending [list [[$target findITerm D] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_endpoint $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] 1
    foreach iterm [inputs_of $inst] {
        if {[$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
}

# Pins by which a register's output enters that cone, through buffers and
# inverters, with the number of inversions on the way.
proc entry_pins {net} {
    global cone
    set entries {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![dict exists $cone [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[llength [inputs_of $inst]] == 1 && [regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $master -> clock kind]} {
                lappend pending [list [[output_of $inst] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            } else {
                lappend entries [list $iterm $inverted]
            }
        }
    }
    return $entries
}
set entries [entry_pins $sent_net]
if {[llength $entries] == 0} { error "eco2: ctrl_sent_q does not reach hrdata_q\[6\]" }
set inverted [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
if {[llength $inverted] != 1} { error "eco2: ctrl_sent_q reaches hrdata_q\[6\] in both polarities" }

# The change holds only if the gates behind those pins feed nothing but
# hrdata_q[6], since ctrl_sent_q is seen there only as part of STATUS bit 6.
foreach entry $entries {
    set pending [list [[output_of [[lindex $entry 0] getInst]] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[llength [$net getBTerms]]} { error "eco2: [$net getName] reaches a port" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_endpoint $inst]} {
                if {$inst ne $target} { error "eco2: [$net getName] also reaches [$inst getName]" }
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend pending [[output_of $inst] getNet]
        }
    }
}

# ctrl_dirty_q meets ctrl_sent_q at the OR of CTRL_PENDING
set pending_gates [lmap entry [entry_pins $dirty_net] { [[lindex $entry 0] getInst] getName }]
foreach entry $entries {
    lassign $entry iterm
    set gate [$iterm getInst]
    puts "eco2: ctrl_sent_q enters hrdata_q\[6\]'s cone at [$gate getName]/[[$iterm getMTerm] getName]\
          ([[$gate getMaster] getName], net [[$iterm getNet] getName], inverted $inverted,\
          ctrl_dirty_q [expr {[$gate getName] in $pending_gates ? "at the same gate" : "elsewhere"}])"
}

# ---------------------------------------------------------------------------
# Mapping on spare masters
# ---------------------------------------------------------------------------
# The term core_rise & ctrl_written_q is a NOR of core_up_q with the NAND
# of the flag and ctrl_written_q. An AND-OR gate with both AND inputs on the
# term joins it to ctrl_sent_q ahead of the entry pins. A netlist that
# brings ctrl_sent_q there inverted would need the complement of this
# patch, and stops the stage.
if {$inverted} { error "eco2: ctrl_sent_q reaches hrdata_q\[6\] inverted" }
set entry_net [[lindex $entries 0 0] getNet]
foreach entry $entries {
    if {[[lindex $entry 0] getNet] ne $entry_net} { error "eco2: the entry pins are on different nets" }
}
set entry_pins [lmap entry $entries { lindex $entry 0 }]

# The group lies by the registers, and the entry pins may lie some hundred
# um away in the read multiplexer: the group's 8x buffer drives that wire,
# since the AND-OR gate's output alone broke the slew limit on it (1.355 ns
# at ss against 0.75 in a sign-off of the first mapping).
# role, pin, net; the eco2_ names are new nets
set patch [list \
    nand2_0 A  $flag_net               nand2_0 B  $written_net             nand2_0 Y "eco2_flag_written_n" \
    nor2_0  A  "eco2_flag_written_n"   nor2_0  B  $up_q_net                nor2_0  Y "eco2_core_rise_written" \
    a21o    A1 "eco2_core_rise_written" a21o   A2 "eco2_core_rise_written" a21o    B1 $entry_net \
    a21o    X  "eco2_ctrl_pending_local" \
    buf     A  "eco2_ctrl_pending_local" buf   X  "eco2_ctrl_pending"]
set roles [lsort -unique [lmap {role pin net} $patch { set role }]]
