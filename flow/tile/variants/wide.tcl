# the first tile outline, for the attempts at the top that used it
set core_aspect 0.76
