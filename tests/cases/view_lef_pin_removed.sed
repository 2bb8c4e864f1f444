/^  PIN camera_data\[0\]$/,/^  END camera_data\[0\]$/d
