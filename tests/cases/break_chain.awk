# Bad input for the scan shift simulation: the hundredth scan flop's scan
# input is tied low in a copy of the netlist, which cuts its chain.
/^ +\.SI\(/ && ++count == 100 {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
}
{ print }
