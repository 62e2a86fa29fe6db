# Functional constraints with the layout's additions

# Stop at any constraint that matches nothing
utl::teeStringBegin
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -nocase {warning} $sdc_messages]} {
    error "constraints that match nothing:\n$sdc_messages"
}
