/^    pin("scan_in\[7\]") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : hold_rising;/
