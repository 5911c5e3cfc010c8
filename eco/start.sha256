08838dfeff6d3e14151fb04535860db1ffa23e13c86716b7fd11309f88bc7500  build/gtl_top/final.def
