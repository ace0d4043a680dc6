# Bad case: the read end of every link FIFO keeps its pointers through a clear, so after a link reset it runs
# ahead of the cleared write end and takes words that were never pushed
/^    if (rd_clear) begin$/,/^    end else begin$/{/^      rd_\(bin\|gray\|next_bin\|next_gray\)_q  *<= /d}
