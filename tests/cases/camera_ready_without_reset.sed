/^ *camera_ready <= 1'b0;$/d
