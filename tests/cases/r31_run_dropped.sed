/^+test=strobe_late\t/d
