adfc61c4b7a75de55c630e472ba4dfb2aedf12efefbd6798848e92bf64ed3691  build/pse_part/final/pse_part.def
d25a56be56422f1916148c3f56197ea306ad011eb121bfca69ab95713c194e60  build/pse_top/final/pse_top.def
