set rx_dte_mode func
source [file join [file dirname [info script]] rx_dte.sdc]
unset rx_dte_mode
