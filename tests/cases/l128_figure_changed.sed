s/^FIGURE analysis_cycles 296101$/FIGURE analysis_cycles 296100/
