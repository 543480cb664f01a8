# no change is asked of the finished top
utl::info FLW 240 "eco: nothing to do"
