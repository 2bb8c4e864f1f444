# Every timing group of camera_data[0] goes
/^    pin("camera_data\[0\]") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
