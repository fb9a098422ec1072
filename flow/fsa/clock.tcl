error "the clock tree settings of fsa are not written yet, so the flow stops after placement"
