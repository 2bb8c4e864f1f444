s/pin("defect_valid")/pin("defect_valid_n")/
