# sign-off of the finished slice leaves nothing for an ECO to mend
utl::info FLW 140 "eco: nothing to do"
