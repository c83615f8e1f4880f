# 671203 um2 of cells and 734760 um2 of macros give 52.7% in this core
set core_side 1632.96
set synthesis_utilization 0.5273
