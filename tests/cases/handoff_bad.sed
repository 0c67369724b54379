/^  PIN seg_valid$/,/^  END seg_valid$/d
