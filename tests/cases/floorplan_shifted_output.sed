/^    - pbus_out\[5\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) )/FIXED ( 9\1 \2 )/
