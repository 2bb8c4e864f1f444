/^    - flop0 /d
