gaps  the overdrive drives x >> 7 below -32, where the frozen LLRs hold 100000 in 8949 fields (2999 words) and the third revision sends 100001
