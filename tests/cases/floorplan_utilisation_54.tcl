# Floorplan settings at 54 % utilisation, which the floorplan check must refuse against the specification's 53 %
set utilisation 0.54
set least_width 2240.0
set site_width 0.48
set row_height 3.78
