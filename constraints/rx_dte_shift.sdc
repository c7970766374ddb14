set rx_dte_mode shift
source [file join [file dirname [info script]] rx_dte.sdc]
unset rx_dte_mode
