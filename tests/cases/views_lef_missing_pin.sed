/^  PIN ring_in_valid$/,/^  END ring_in_valid$/d
