# TopMetal2 blocked over the whole block, as the router's own abstract has it
/^  OBS$/a\    LAYER TopMetal2 ;\n      RECT 0.000 0.000 5000.000 5000.000 ;
