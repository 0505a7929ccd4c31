# The pin that a router message names, as instance/pin or as a port: a list of its
# instance (NULL for a port) and its connected instance pin or port of the block,
# or an error naming the stage
proc router_pin {block pin stage} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [$block findBTerm $pin]
    if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$stage: the router named $pin, which is no connected pin of the database"
    }
    return [list $inst $term]
}
