s/pin("scan_en")/pin("scan_enable")/
