# The first VDD tap moves to the south-west corner; the hold space marks that it has moved
/^  PIN VDD$/,/^  END VDD$/{
  /^ *RECT /{
    x
    /moved/{
      x
      b
    }
    s/.*/moved/
    x
    s/RECT .*/RECT 10.000 30.340 480.000 50.340 ;/
  }
}
