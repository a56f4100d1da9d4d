/^  PIN pbus_out\[3\]$/,/^  END pbus_out\[3\]$/s/^\( *RECT \).*$/\1 100.000 0 100.032 0.07 ;/
