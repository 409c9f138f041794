# drop_spef_nets.awk : a SPEF with its first 50 nets' parasitics removed,
# the bad input of the flat-timing annotation case
/^\*D_NET/ {
    dropped++
    if (dropped <= 50) {
        skip = 1
    }
}
skip && /^\*END/ {
    skip = 0
    next
}
!skip {
    print
}
