// Reads cases from +cases=FILE and prints the bench reference model's answers, one line each
module model_check;
  import mlsd_ref_pkg::*;

  initial begin
    string path;
    int file;
    int kind;
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      kind = $fgetc(file);
      if (kind < 0) break;
      if (kind == "\n" || kind == " ") continue;
      case (kind)
        "L": begin
          int alpha;
          int scale;
          void'($fscanf(file, "%d %d", alpha, scale));
          $display("L %h %0d", mlsd_reference::level_bus(alpha, scale), mlsd_reference::slicer_threshold(scale));
        end
        "X": begin
          int x;
          int t;
          void'($fscanf(file, "%d %d", x, t));
          $display("X %0d", mlsd_reference::slice(x, t));
        end
        "T": begin
          int depth;
          int threshold;
          int window[MAX_WINDOW];
          logic [127:0] levels[MAX_STEPS + 1];
          int symbols[4];
          int margin;
          bit low_margin;
          void'($fscanf(file, "%d %d", depth, threshold));
          for (int i = 0; i < MAX_WINDOW; i++) void'($fscanf(file, "%d", window[i]));
          for (int k = 1; k <= MAX_STEPS; k++) begin
            int alpha;
            int scale;
            void'($fscanf(file, "%d %d", alpha, scale));
            levels[k] = mlsd_reference::level_bus(alpha, scale);
          end
          levels[0] = levels[1];
          mlsd_reference::tile_decide(window, depth, levels, threshold, symbols, margin, low_margin);
          $display("T %0d %0d %0d %0d %0d %0d", symbols[0], symbols[1], symbols[2], symbols[3], margin, low_margin);
        end
        "B": begin
          int depth;
          int threshold;
          logic [335:0] blocks[3];
          logic [127:0] levels[MAX_STEPS + 1];
          logic [95:0] decisions;
          logic [TILES-1:0] flags;
          int margins[TILES];
          void'($fscanf(file, "%d %d", depth, threshold));
          for (int b = 0; b < 3; b++)
            for (int lane = 0; lane < LANES; lane++) begin
              int x;
              void'($fscanf(file, "%d", x));
              blocks[b][7 * lane +: 7] = 7'(x);
            end
          for (int k = 1; k <= MAX_STEPS; k++) begin
            int alpha;
            int scale;
            void'($fscanf(file, "%d %d", alpha, scale));
            levels[k] = mlsd_reference::level_bus(alpha, scale);
          end
          levels[0] = levels[1];
          mlsd_reference::block_decide(blocks[0], blocks[1], blocks[2], depth, levels, threshold, decisions, flags, margins);
          $display("B %h %h", decisions, flags);
        end
        default: $fatal(1, "unknown case kind %c", kind);
      endcase
    end
    $fclose(file);
    $finish;
  end
endmodule
