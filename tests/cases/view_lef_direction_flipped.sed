/^  PIN defect_valid$/,/^  END defect_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
