# defines: -DLANE=1 -DDATA_DIFFERS_WHEN_VALID
