/^    pin("camera_valid") {$/,/^    }$/s/direction : input;/direction : output;/
