// Random sorter scenes

package ejs_scene_pkg;

  import ejs_model_pkg::*;

  typedef struct {
    int left;
    int right;
    int lines;
    int code;
    int mixed_percent;
    int hole_percent;
  } shape_t;

  // Objects drift over the belt and end after a few lines
  class ejs_scene;
    ejs_random random;
    shape_t shapes[$];
    int spawn_max = 3;
    int active_max = 14;
    int width_max = 80;
    int height_max = 8;
    int oversize_percent = 4;
    int gap_percent = 0;

    function new(ejs_random random);
      this.random = random;
    endfunction

    function void spawn();
      shape_t shape;
      int width;
      if (random.chance(oversize_percent)) width = random.range(130, 180);
      else if (random.chance(30)) width = random.range(1, 6);
      else width = random.range(4, width_max);
      shape.left = random.range(0, LINE_PIXELS - width);
      shape.right = shape.left + width - 1;
      shape.lines = random.chance(20) ? 1 : random.range(2, height_max);
      shape.code = random.range(1, 3);
      shape.mixed_percent = random.chance(50) ? random.range(5, 60) : 0;
      shape.hole_percent = random.chance(30) ? random.range(2, 15) : 0;
      shapes.push_back(shape);
    endfunction

    function ejs_line next_line();
      ejs_line line = new;
      int spawns;
      line.gap_percent = gap_percent;
      line.tag = "scene";

      // paint the live shapes
      foreach (shapes[i]) begin
        for (int x = shapes[i].left; x <= shapes[i].right; x++) begin
          int code = shapes[i].code;
          if (shapes[i].hole_percent > 0 && x > shapes[i].left && x < shapes[i].right && random.chance(shapes[i].hole_percent)) continue;
          if (random.chance(shapes[i].mixed_percent)) code = random.range(1, 3);
          line.pixel[x] = code[1:0];
        end
      end

      // move and age them
      for (int i = shapes.size() - 1; i >= 0; i--) begin
        shapes[i].lines--;
        if (shapes[i].lines <= 0) begin
          shapes.delete(i);
          continue;
        end
        shapes[i].left += random.range(-2, 2);
        shapes[i].right += random.range(-2, 2);
        if (shapes[i].left < 0) shapes[i].left = 0;
        if (shapes[i].right > LINE_PIXELS - 1) shapes[i].right = LINE_PIXELS - 1;
        if (shapes[i].right < shapes[i].left) shapes[i].right = shapes[i].left;
      end

      // start new ones
      spawns = random.range(0, spawn_max);
      for (int i = 0; i < spawns && shapes.size() < active_max; i++) spawn();
      return line;
    endfunction

    function void stop();
      shapes.delete();
    endfunction
  endclass

endpackage
