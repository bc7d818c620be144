# DVB-T2 combiner and demapper reference model
