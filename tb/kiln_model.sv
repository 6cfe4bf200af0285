// ----------------------------------------------------------------
// kiln_model.sv  Reference model of mode prediction and cost
// ----------------------------------------------------------------

package kiln_model;

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  // Source is indexed [row][column], as S(u, v) = source[v][u]
  class kiln_tile;
    int source [64][64];
    int top    [129];
    int left   [129];
  endclass

  class kiln_weights;
    int weight [192][32];

    function automatic logic [255:0] word(int address);
      logic [255:0] bits;
      for (int j = 0; j < 32; j++) begin
        bits[8*j +: 8] = 8'(weight[address][j]);
      end
      return bits;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Mode tables
  // ----------------------------------------------------------------

  localparam int BITS_PLANAR  = 2;
  localparam int BITS_DC      = 3;
  localparam int BITS_ANGULAR = 6;
  localparam int BITS_MATRIX  = 5;

  function automatic int log2(int value);
    int result = 0;
    while ((1 << (result + 1)) <= value) begin
      result++;
    end
    return result;
  endfunction

  function automatic int block_width(int size_code);
    return 4 << size_code;
  endfunction

  function automatic int angle_of(int mode);
    int positive [16] = '{32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1};
    int negative [16] = '{-1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32};
    if (mode >= 2 && mode <= 17) begin
      return positive[mode - 2];
    end
    if (mode >= 51 && mode <= 66) begin
      return positive[66 - mode];
    end
    if (mode == 18 || mode == 50) begin
      return 0;
    end
    if (mode >= 19 && mode <= 34) begin
      return negative[mode - 19];
    end
    return negative[49 - mode];
  endfunction

  function automatic int inverse_angle_of(int angle);
    int negative [16] = '{-1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32};
    int inverse  [16] = '{-16384, -8192, -5461, -4096, -2731, -2048, -1638, -1365,
                          -1170, -1024, -910, -819, -712, -630, -565, -512};
    for (int i = 0; i < 16; i++) begin
      if (negative[i] == angle) begin
        return inverse[i];
      end
    end
    return 0;
  endfunction

  // Cubic taps fC, phases 0 to 31
  function automatic int cubic_tap(int phase, int index);
    int taps [32][4] = '{
      '{ 0, 64,  0,  0}, '{-1, 63,  2,  0}, '{-2, 62,  4,  0}, '{-2, 60,  7, -1},
      '{-2, 58, 10, -2}, '{-3, 57, 12, -2}, '{-4, 56, 14, -2}, '{-4, 55, 15, -2},
      '{-4, 54, 16, -2}, '{-5, 53, 18, -2}, '{-6, 52, 20, -2}, '{-6, 49, 24, -3},
      '{-6, 46, 28, -4}, '{-5, 44, 29, -4}, '{-4, 42, 30, -4}, '{-4, 39, 33, -4},
      '{-4, 36, 36, -4}, '{-4, 33, 39, -4}, '{-4, 30, 42, -4}, '{-4, 29, 44, -5},
      '{-4, 28, 46, -6}, '{-3, 24, 49, -6}, '{-2, 20, 52, -6}, '{-2, 18, 53, -5},
      '{-2, 16, 54, -4}, '{-2, 15, 55, -4}, '{-2, 14, 56, -4}, '{-2, 12, 57, -3},
      '{-2, 10, 58, -2}, '{-1,  7, 60, -2}, '{ 0,  4, 62, -2}, '{ 0,  2, 63, -1}};
    return taps[phase][index];
  endfunction

  // Smoothing taps fG, one row for each pair of phases
  function automatic int smoothing_tap(int phase, int index);
    int half = phase / 2;
    case (index)
      0:       return 16 - half;
      1:       return 32 - half;
      2:       return 16 + half;
      default: return half;
    endcase
  endfunction

  function automatic bit uses_smoothing_taps(int mode, int width);
    int distance;
    int threshold;
    if (mode == 2 || mode == 34 || mode == 66) begin
      return 0;
    end
    distance = (mode > 50) ? mode - 50 : 50 - mode;
    if (((mode > 18) ? mode - 18 : 18 - mode) < distance) begin
      distance = (mode > 18) ? mode - 18 : 18 - mode;
    end
    case (width)
      4:       threshold = 24;
      8:       threshold = 14;
      16:      threshold = 2;
      default: threshold = 0;
    endcase
    return distance > threshold;
  endfunction

  function automatic bit uses_smoothed_references(int mode, int width);
    return width >= 8 && (mode == 0 || mode == 2 || mode == 34 || mode == 66);
  endfunction

  function automatic int clip_sample(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  // Matrix classes by block width
  function automatic int matrix_class(int width);
    return (width == 4) ? 0 : (width == 8) ? 1 : 2;
  endfunction

  function automatic int matrix_count(int width);
    return (width == 4) ? 16 : (width == 8) ? 8 : 6;
  endfunction

  function automatic int matrix_modes(int width);
    return 2 * matrix_count(width);
  endfunction

  // Weight address and byte lane of w(o, i) for a matrix
  function automatic int weight_address(int class_id, int matrix, int output_index);
    case (class_id)
      0:       return 2 * matrix + output_index / 8;
      1:       return 32 + 4 * matrix + output_index / 4;
      default: return 64 + 16 * matrix + output_index / 4;
    endcase
  endfunction

  function automatic int weight_lane(int class_id, int output_index, int input_index);
    if (class_id == 0) begin
      return 4 * (output_index % 8) + input_index;
    end
    return 8 * (output_index % 4) + input_index;
  endfunction

  // ----------------------------------------------------------------
  // One block: references, predictions, cost
  // ----------------------------------------------------------------

  // Reference arrays hold position -1 at index 0
  class kiln_block;
    int width;
    int x0;
    int y0;
    int lambda;
    int source      [32][32];
    int top_ref     [65];
    int left_ref    [65];
    int top_smooth  [65];
    int left_smooth [65];
    int pred        [32][32];
    kiln_weights weights;

    function new(kiln_tile tile, kiln_weights weights, int size_code, int x4, int y4, int lambda);
      this.width   = block_width(size_code);
      this.x0      = 4 * x4;
      this.y0      = 4 * y4;
      this.lambda  = lambda;
      this.weights = weights;
      gather(tile);
      smooth();
    endfunction

    // Reference gather and substitution
    function automatic int tile_sample(kiln_tile tile, int u, int v);
      if (v == -1) begin
        return tile.top[u + 1];
      end
      if (u == -1) begin
        return tile.left[v + 1];
      end
      return tile.source[(v > 63) ? 63 : v][(u > 63) ? 63 : u];
    endfunction

    function automatic void gather(kiln_tile tile);
      for (int x = -1; x < 2 * width; x++) begin
        top_ref[x + 1] = tile_sample(tile, x0 + x, y0 - 1);
      end
      for (int y = 0; y < 2 * width; y++) begin
        left_ref[y + 1] = tile_sample(tile, x0 - 1, y0 + y);
      end
      left_ref[0] = top_ref[0];
      for (int y = 0; y < width; y++) begin
        for (int x = 0; x < width; x++) begin
          source[y][x] = tile.source[y0 + y][x0 + x];
        end
      end
    endfunction

    // Reference smoothing
    function automatic void smooth();
      int last = 2 * width - 1;
      top_smooth[0] = (left_ref[1] + 2 * top_ref[0] + top_ref[1] + 2) >> 2;
      for (int x = 0; x < last; x++) begin
        top_smooth[x + 1] = (top_ref[x] + 2 * top_ref[x + 1] + top_ref[x + 2] + 2) >> 2;
      end
      for (int y = 0; y < last; y++) begin
        left_smooth[y + 1] = (left_ref[y] + 2 * left_ref[y + 1] + left_ref[y + 2] + 2) >> 2;
      end
      top_smooth[last + 1]  = top_ref[last + 1];
      left_smooth[last + 1] = left_ref[last + 1];
      left_smooth[0]        = top_smooth[0];
    endfunction

    function automatic int top_at(bit smoothed, int x);
      return smoothed ? top_smooth[x + 1] : top_ref[x + 1];
    endfunction

    function automatic int left_at(bit smoothed, int y);
      return smoothed ? left_smooth[y + 1] : left_ref[y + 1];
    endfunction

    // Planar and DC
    function automatic void predict_planar();
      bit smoothed = uses_smoothed_references(0, width);
      int k = log2(width);
      for (int y = 0; y < width; y++) begin
        for (int x = 0; x < width; x++) begin
          pred[y][x] = ((width - 1 - y) * top_at(smoothed, x) + (y + 1) * left_at(smoothed, width)
                        + (width - 1 - x) * left_at(smoothed, y) + (x + 1) * top_at(smoothed, width)
                        + width) >> (k + 1);
        end
      end
    endfunction

    function automatic void predict_dc();
      int sum = width;
      int value;
      for (int i = 0; i < width; i++) begin
        sum += top_ref[i + 1] + left_ref[i + 1];
      end
      value = sum >> (log2(width) + 1);
      for (int y = 0; y < width; y++) begin
        for (int x = 0; x < width; x++) begin
          pred[y][x] = value;
        end
      end
    endfunction

    // Angular, reference line at index i + 32
    function automatic void predict_angular(int mode);
      bit smoothed = uses_smoothed_references(mode, width);
      bit vertical = mode >= 34;
      bit gauss    = uses_smoothing_taps(mode, width);
      int angle    = angle_of(mode);
      int reference_line [100];
      int main_ref;
      int side_ref;
      int d;
      int phase;
      int sum;
      int side_index;

      for (int i = 0; i <= 2 * width + 3; i++) begin
        main_ref = (i <= 2 * width) ? i - 1 : 2 * width - 1;
        reference_line[i + 32] = vertical ? top_at(smoothed, main_ref) : left_at(smoothed, main_ref);
      end
      if (angle < 0) begin
        for (int i = -width; i < 0; i++) begin
          side_index = (i * inverse_angle_of(angle) + 256) >>> 9;
          side_ref   = -1 + ((side_index < width) ? side_index : width);
          reference_line[i + 32] = vertical ? left_at(smoothed, side_ref) : top_at(smoothed, side_ref);
        end
      end

      for (int j = 0; j < width; j++) begin
        d     = ((j + 1) * angle) >>> 5;
        phase = ((j + 1) * angle) & 31;
        for (int i = 0; i < width; i++) begin
          sum = 32;
          for (int t = 0; t < 4; t++) begin
            sum += (gauss ? smoothing_tap(phase, t) : cubic_tap(phase, t)) * reference_line[i + d + t + 32];
          end
          if (vertical) begin
            pred[j][i] = clip_sample(sum >>> 6);
          end else begin
            pred[i][j] = clip_sample(sum >>> 6);
          end
        end
      end
    endfunction

    // Matrix mode k
    function automatic void predict_matrix(int k);
      int class_id   = matrix_class(width);
      int count      = matrix_count(width);
      int matrix     = k % count;
      bit transposed = k >= count;
      int boundary   = (width == 4) ? 2 : 4;
      int reduced    = (width >= 16) ? 8 : 4;
      int inputs     = 2 * boundary;
      int factor     = width / boundary;
      int up         = width / reduced;
      int up_log     = log2(up);
      int reduced_top  [4];
      int reduced_left [4];
      int temp         [8];
      int p            [8];
      int product      [8][8];
      int sum;
      int o;
      int weight_value;
      int e;
      int near_value;
      int far_value;

      // Boundary downsampling
      for (int i = 0; i < boundary; i++) begin
        reduced_top[i]  = factor / 2;
        reduced_left[i] = factor / 2;
        for (int j = 0; j < factor; j++) begin
          reduced_top[i]  += top_ref[i * factor + j + 1];
          reduced_left[i] += left_ref[i * factor + j + 1];
        end
        reduced_top[i]  = reduced_top[i] >> log2(factor);
        reduced_left[i] = reduced_left[i] >> log2(factor);
      end
      for (int i = 0; i < boundary; i++) begin
        temp[i]            = transposed ? reduced_left[i] : reduced_top[i];
        temp[i + boundary] = transposed ? reduced_top[i] : reduced_left[i];
      end

      // Input vector
      if (class_id == 2) begin
        for (int i = 0; i < 7; i++) begin
          p[i] = temp[i + 1] - temp[0];
        end
        p[7] = 0;
      end else begin
        p[0] = 512 - temp[0];
        for (int i = 1; i < inputs; i++) begin
          p[i] = temp[i] - temp[0];
        end
      end

      // Reduced prediction, product[y][x] after any transposition
      for (int y = 0; y < reduced; y++) begin
        for (int x = 0; x < reduced; x++) begin
          o   = y * reduced + x;
          sum = 32;
          for (int i = 0; i < inputs; i++) begin
            weight_value = weights.weight[weight_address(class_id, matrix, o)][weight_lane(class_id, o, i)];
            sum += weight_value * p[i];
          end
          if (transposed) begin
            product[x][y] = clip_sample((sum >>> 6) + temp[0]);
          end else begin
            product[y][x] = clip_sample((sum >>> 6) + temp[0]);
          end
        end
      end

      // Upsampling, rows of reduced samples first
      for (int y = 0; y < reduced; y++) begin
        for (int x = 0; x < reduced; x++) begin
          pred[(y + 1) * up - 1][(x + 1) * up - 1] = product[y][x];
        end
      end
      if (up > 1) begin
        for (int n = 0; n < reduced; n++) begin
          int y = (n + 1) * up - 1;
          for (int x = 0; x < width; x++) begin
            if (x % up != up - 1) begin
              e          = x % up + 1;
              near_value = (x / up == 0) ? left_ref[y + 1] : pred[y][(x / up) * up - 1];
              far_value  = pred[y][(x / up + 1) * up - 1];
              pred[y][x] = ((up - e) * near_value + e * far_value + up / 2) >> up_log;
            end
          end
        end
        for (int y = 0; y < width; y++) begin
          if (y % up != up - 1) begin
            e = y % up + 1;
            for (int x = 0; x < width; x++) begin
              near_value = (y / up == 0) ? top_ref[x + 1] : pred[(y / up) * up - 1][x];
              far_value  = pred[(y / up + 1) * up - 1][x];
              pred[y][x] = ((up - e) * near_value + e * far_value + up / 2) >> up_log;
            end
          end
        end
      end
    endfunction

    function automatic void predict(bit matrix, int mode);
      if (matrix) begin
        predict_matrix(mode);
      end else if (mode == 0) begin
        predict_planar();
      end else if (mode == 1) begin
        predict_dc();
      end else begin
        predict_angular(mode);
      end
    endfunction

    // SATD of source minus pred
    function automatic int satd();
      int size = (width == 4) ? 4 : 8;
      int residual [8][8];
      int rows     [8][8];
      int total = 0;
      int sum;
      int sign;
      for (int by = 0; by < width; by += size) begin
        for (int bx = 0; bx < width; bx += size) begin
          for (int y = 0; y < size; y++) begin
            for (int x = 0; x < size; x++) begin
              residual[y][x] = source[by + y][bx + x] - pred[by + y][bx + x];
            end
          end
          for (int r = 0; r < size; r++) begin
            for (int x = 0; x < size; x++) begin
              rows[r][x] = 0;
              for (int y = 0; y < size; y++) begin
                sign = ($countones(r & y) % 2 == 1) ? -1 : 1;
                rows[r][x] += sign * residual[y][x];
              end
            end
          end
          sum = 0;
          for (int r = 0; r < size; r++) begin
            for (int c = 0; c < size; c++) begin
              int coefficient = 0;
              for (int x = 0; x < size; x++) begin
                sign = ($countones(c & x) % 2 == 1) ? -1 : 1;
                coefficient += sign * rows[r][x];
              end
              sum += (coefficient < 0) ? -coefficient : coefficient;
            end
          end
          total += (size == 4) ? (sum + 1) >> 1 : (sum + 2) >> 2;
        end
      end
      return total;
    endfunction

    function automatic int mode_bits(bit matrix, int mode);
      if (matrix) begin
        return BITS_MATRIX;
      end
      return (mode == 0) ? BITS_PLANAR : (mode == 1) ? BITS_DC : BITS_ANGULAR;
    endfunction

    function automatic int cost(bit matrix, int mode);
      predict(matrix, mode);
      return satd() + ((lambda * mode_bits(matrix, mode)) >> 2);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Ranking and candidate records
  // ----------------------------------------------------------------

  // Ranking key packed so that a smaller number ranks first
  function automatic longint rank_key(int cost, bit matrix, int mode);
    return (longint'(cost) << 8) | (longint'(matrix) << 7) | longint'(mode);
  endfunction

  function automatic logic [63:0] make_record(int tag, int rank, bit valid, bit matrix, int mode,
                                              int cost, int size_code, int x4, int y4);
    logic [63:0] record = '0;
    record[7:0]   = 8'(tag);
    record[9:8]   = 2'(rank);
    record[54 +: 4] = 4'(y4);
    record[50 +: 4] = 4'(x4);
    record[49:48] = 2'(size_code);
    if (valid) begin
      record[10]    = 1'b1;
      record[11]    = matrix;
      record[18:12] = 7'(mode);
      record[47:20] = 28'(cost);
    end
    return record;
  endfunction

  // Costs of every requested mode of one block, -1 where not requested
  class kiln_result;
    int tag;
    int size_code;
    int x4;
    int y4;
    int regular_cost [67];
    int matrix_cost  [32];

    function new(kiln_tile tile, kiln_weights weights, logic [159:0] command, int lambda,
                 bit matrix_on);
      kiln_block block;
      tag       = int'(command[117:110]);
      size_code = int'(command[108:107]);
      x4        = int'(command[102:99]);
      y4        = int'(command[106:103]);
      block     = new(tile, weights, size_code, x4, y4, lambda);
      for (int m = 0; m < 67; m++) begin
        regular_cost[m] = command[m] ? block.cost(0, m) : -1;
      end
      for (int k = 0; k < 32; k++) begin
        matrix_cost[k] = (matrix_on && command[67 + k] && k < matrix_modes(block.width))
                         ? block.cost(1, k) : -1;
      end
    endfunction

    // Best three among the regular modes and the matrix modes in keep
    function automatic void records(logic [31:0] keep, output logic [63:0] record [3]);
      longint best [3];
      int     best_matrix [3];
      int     best_mode [3];
      int     best_cost [3];
      longint key;
      int     count = 0;
      for (int r = 0; r < 3; r++) begin
        best[r] = -1;
      end
      for (int entry = 0; entry < 99; entry++) begin
        bit is_matrix = entry >= 67;
        int mode      = is_matrix ? entry - 67 : entry;
        int cost      = is_matrix ? matrix_cost[mode] : regular_cost[mode];
        if (cost >= 0 && (!is_matrix || keep[mode])) begin
          key = rank_key(cost, is_matrix, mode);
          for (int r = 0; r < 3; r++) begin
            if (r >= count || key < best[r]) begin
              for (int s = 2; s > r; s--) begin
                best[s]        = best[s - 1];
                best_matrix[s] = best_matrix[s - 1];
                best_mode[s]   = best_mode[s - 1];
                best_cost[s]   = best_cost[s - 1];
              end
              best[r]        = key;
              best_matrix[r] = int'(is_matrix);
              best_mode[r]   = mode;
              best_cost[r]   = cost;
              if (count < 3) begin
                count++;
              end
              break;
            end
          end
        end
      end
      for (int r = 0; r < 3; r++) begin
        record[r] = make_record(tag, r, r < count, (r < count) ? best_matrix[r][0] : 1'b0,
                                (r < count) ? best_mode[r] : 0, (r < count) ? best_cost[r] : 0,
                                size_code, x4, y4);
      end
    endfunction
  endclass

endpackage
