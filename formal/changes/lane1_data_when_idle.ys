# defines: -DLANE=1
